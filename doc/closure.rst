Timing repair, routing and the final database
=============================================

The stages after the clock tree, each a Tcl script under ``flow/`` with its
make rule in ``flow/clock.mk`` (repair) or ``flow/route.mk`` (the rest).
Each writes ``build/<stage>/okabena_flr.odb`` with its log and report.
Figures name their run; the run records are under ``runs/``.

Stage order
-----------

* Run final3 (RTL a59baa2, ``runs/eco3_a59baa2.rst``) ran stages 1, 2,
  4 (detailed route of the first global route, run route1), 5 (run eco2),
  6 in its full mode (run eco3) and 7.
* Run r3 (RTL 3990c25, ``runs/r3_3990c25.rst``) runs stages 1 to 4 in
  order: the detailed route starts from the second global route of the
  design repaired on the first one's parasitics (``ROUTE_DR_INPUT``'s
  default), then 7 from the routed database.
* The incremental mode of stage 6 stopped on DRT-1231 in runs eco1 and
  eco2; with the landing check it routed run r9e's ECO to 0 violations
  and is the default.
* Run r9e (RTL 87411f5, ``runs/r9_87411f5.rst``) ran the ECO stages on
  run r9's routed database: three ECO sessions, the incremental ECO route,
  the Vt-swap ECO, the final stage.

#. ``repair`` (``flow/repair.tcl``): the SDC read again with the tree built;
   slew and load, setup at SS, hold at FF, on placement parasitics.
   ``repair_design`` here, in ``grt_repair`` and in the ECO works to 20%
   under the Liberty slew and capacitance limits and to 120 um of wire a
   driver (run r4: BUFx2 stages sized on one route's guides drove 50 to
   68 fF after the next; 843 slew misses at sign-off). Each repair stage
   reports the hold buffers it added.
#. ``groute1`` (``flow/groute.tcl``): the fakeram7 supply patch, supply
   connections, global route M2-M7 (clocks M4-M7); stops on overflow.
#. ``grt_repair`` (``flow/grt_repair.tcl``): slew and load, setup at SS and
   hold at FF on the parasitics of the first global route. Global-route
   estimates (here and in ``flow/groute.tcl``) use the layer capacitance of
   ``flow/grt_rc.tcl``, fitted to run r4's extracted nets: on r4's routed
   netlist the estimate read -567.8 ps against the SPEF's -563.4 ps (kit
   values -460.2 ps; ``runs/correlation_r4.rst``). Setup repair
   (``GRT_REPAIR_SETUP=1``, the default from run r5) uses sizing, Vt and
   pin swaps only, at most 600 iterations: with buffering allowed, run
   r3's did not end its first iteration in 2 h 15 min; sizing only took
   r4's first global route from -268.8 to -114.8 ps in 370 iterations (10
   minutes) and TNS from -100.8 to -66.6 ns in the next 700 (23 minutes;
   probe_grtsetup, 3 threads, stopped there). Order from 98bfd4b:
   ``repair_design``, hold at FF, setup at SS, a second hold pass, then
   legalization. With hold last, run r6 read -71.2 ps after the setup
   repair and -175.3 ps after the hold repair (a 188.9 ps delay cell on a
   config bit into ``u_fdec.high``), -186.3 ps on the second global route;
   with hold first (trial grtx) -72.6 ps legalized and -126.5 ps on the
   second global route, hold -11.6 ps at FF before the second pass was
   added (``runs/r6_33edb50.rst``). Two sessions: the repair writes
   ``okabena_flr_prelegal.odb`` and its report lines, and a fresh session
   legalizes it and writes ``okabena_flr.odb``. Run rel4's stage, legalized
   in the repair's session, gave 4 other orientations of 139,201 in a
   second run on the same input (``runs/probes/repeat_rel4.txt``); the
   legalize session ran twice on one pre-legal database gave the same
   database (same MD5) and report (``runs/probes/grt_repair_legalize/``).
   Its slack lines read the old guides in a fresh session, where the
   repaired nets' new pins lie off their guides (EST-0026), so they differ
   from those of an in-session legalization (probe: -65.2 ps, hold -43.1
   ps; rel4 in-session: -183.1 ps, hold +5.0 ps); the second global route
   times the design again on its own guides.
#. ``route`` (``flow/groute.tcl`` again, then ``flow/droute.tcl``): second
   global route of the repaired design, with one round of repair on its
   guides (``ROUTE_INCR_REPAIR=1``, the default from c7d5804): the router's
   incremental mode on, a setup repair at SS with buffering, sizing and
   gate cloning but no buffer removal and no last-gasp phase (at most 400
   iterations a phase), hold at FF, legalization, the touched nets routed
   again, then the whole design routed globally again for the overflow
   and the guides that detailed routing follows. Probe r7ci: -103.1 to
   -34.4 ps, TNS -3.01 to -2.33 ns, overflow 0; a second round (run r7d)
   went to -305.3 ps, so one round is the default
   (``runs/r8_87411f5.rst``). Opt-in: ``ROUTE_INCR_SKIP_CLONING=1`` (no gate
   cloning) and ``ROUTE_FINAL_VT_SWAP=1`` (a setup repair by Vt swaps
   only on the last guides: no cell moves). The stage runs at 6 threads,
   the first global route at 8: the repair's result depends on the thread
   count. The stage legalizes in its repair's session, and does not
   repeat: run rel4's stage mirrored 52,235 cells where a second run on
   the same input mirrored 52,233 (``runs/probes/repeat_rel4.txt``, item
   5). A trial in three sessions, each legalization in a fresh session
   (``runs/probes/groute_sessions/``), ran once on rel4's input: the
   repair round equal to rel4's (-201.5 to -18.4 ps, 21 cells, 149 hold
   buffers), then -85.6 ps on the full global route, -31.9 ps after the
   Vt swaps and hold -49.4 ps, where rel4's stage read -16.4 ps and -7.0
   ps; it would not pass the 30 ps gate and was not adopted. Then the
   detailed route and fill
   (``ROUTE_DR_INPUT`` picks which global route is routed in detail). The
   detailed route starts only on a global route with overflow 0 and setup
   at SS within 30 ps of met on its own parasitics (``flow/route_gate.sh``;
   ``ROUTE_GATE=0`` overrides it for a trial, written in its record). Run r4
   started at -460.2 ps. The gate was seen to fail on r4's second global
   route report (-460.2 ps) and on a report without figures, and to pass on
   one at -12.5 ps.
#. ``eco`` repair (``flow/eco.tcl``), three sessions, since one session
   holds one mode's constraints (run r9e, ``runs/r9_87411f5.rst``):

   * ``shift`` (``constraints/shift.sdc``): the routed SPEF
     (``flow/extract.tcl``) read over a placement estimate; hold at SS and
     FF. r9: -69.7 ps (the ring tree comes late from its clock mux in
     shift), 228 hold buffers.
   * ``func`` (``constraints/func.sdc``): long clock leaves (farthest sink
     over 40 um from the leaf buffer) split by a copy of the buffer at the
     far sinks or, where every sink is far, the buffer moved to them (r9:
     10 split, 13 moved); tie cells split per load; slew and load, then
     again with ``test_mode`` free (the ring clock mux's select and test
     clock nets, which the resizer takes for constants under the case
     analysis while sign-off propagates slews through it); setup at SS to
     10 ps of margin; hold at FF with ``scan_en`` at 0, then at 1.
   * ``shift2``: hold in shift once more, since the func session moves the
     ring tree in shift (r9e: -15.9 ps, 5 cells).

   Only new, resized and moved cells are legalized; the resizer removes
   the wires of the nets it edits, and the nets left without wires are
   routed by the next stage.
#. ``eco`` route (``flow/eco_route.tcl``): with ``ECO_ROUTE_FULL=0`` (the
   default from a0cac8d) only the nets without wires are routed and the
   detailed router keeps the others (its INCR mode): pin access first,
   then every kept net whose wire lands on a pin off the access points
   loses its wires (the cause of DRT-1231, below), then a global route and
   the detailed route without a second pin access; a DRT-1231 still met
   removes that pin's net's wires and starts again (at most 4 attempts).
   Run r9e: 4,110 nets, 82 freed by the landing check, 42 min at 12
   threads, 0 violations, no DRT-1231, peak 26.0 GB. With
   ``ECO_ROUTE_FULL=1`` every signal and clock net loses its wires and the
   design is routed again (run eco3: 2 h 49 min).
#. ``eco_vt`` (``flow/eco_vt.tcl``): threshold-voltage swaps only, which
   keep each cell's layout, so no wire changes; the ECO route's SPEF is
   read before the SDC, so that the port budgets' reference pin follows
   the extracted arrivals. Four sessions, one corner each, in this order:

   * ``func`` at SS: each R or L cell on the worst path of an endpoint
     under 5 ps of setup becomes SL, in rounds; then the driver of each
     net over its slew limit becomes SL; swaps on the paths of a new hold
     miss in func at SS are set back. The kept swaps go to
     ``vt_func_swaps.txt``.
   * Within ``func``, where a round swaps nothing and setup at SS is
     under 2 ps, the driver of the worst endpoint's clock pin (its leaf
     buffer or clock gate) moves one step slower (SL to L, L to R): a
     later capture clock for that leaf's registers and an equal loss for
     the paths they launch. The swap stays only where the endpoint's slack
     rises, setup WNS at SS does not fall and hold in func at SS
     (``scan_en`` free) stays at 2 ps or more; otherwise it is set back
     and the next endpoint under 2 ps is tried. A driver whose step was
     kept may take a second step (SL to L to R) in a later round; one
     whose step was set back is not tried again. Run rel1's ECO route
     database: -0.02 ps to +4.35 ps at SS,
     ``clkbuf_leaf_89_clock_trunk_net_0`` (16 sinks) BUFx16f SL to L,
     hold 4.6 ps unchanged (signoff_rel1 had failed at -0.019 ps on a path
     whose cells were all SL). Run rel3 (one step a driver): the same
     leaf SL to L took ``u_tagtab.offer_row[0]`` from -5.49 to -1.11 ps
     and the stage ended at -1.1 ps.
   * Within ``func``, clock insertion and skew at SS are read before and
     after the setup rounds over every flop and SRAM clock pin reached
     from ``u_pll/CLKOUT`` (the walk of ``scripts/clock_report.tcl``),
     as arrival divided by the SDC's late derate (1.05). A clock leaf
     step may not take the latest insertion over 345 ps or the skew over
     77 ps (bounds 350 and 80 ps), or further over where they were over
     before. The stage cannot make the latest clock earlier: the latest
     sinks are SRAM clock pins, whose paths are SL from the root mux to
     the feed buffer (smoke test on run rel4's second global route,
     ``runs/probes/eco_vt_smoke/``; 589 of 3,554 clock cells not SL, none
     on those paths).
   * A clock driver of a capture register is set back on a hold miss
     (``func`` and ``func_hold``) only where a swap made it slower; one
     that the slew step made faster stays, since its old cell would make
     the capture later.
   * ``func_hold`` at FF: hold in func (``scan_en`` free). The swaps of
     ``vt_func_swaps.txt`` on the data path of a hold miss under 0 ps (or
     its value before the swaps, if lower) are set back, and a swapped
     clock driver of a register with a hold path under 2 ps. Setup is not
     read in this session.
   * ``shift`` at FF, then at SS: each cell on a hold path in shift under
     5 ps, but the capture register, moves one step slower (SL to L, L to
     R), up to six rounds; the cells are listed in ``vt_keep.txt``. The
     capture register is left since its Vt sets its own hold time, not the
     data's delay: in a smoke test on run rel4's tree database (placement
     estimate, before hold repair) the swaps with capture registers were
     1,251 SDFH flops of 1,255 at SS and took hold in shift from -131.5 to
     -147.0 ps; without them hold at FF went from -125.6 to -124.9 ps.

   One corner a session since the port budgets' reference register
   (``at_mean_arrival``) is the one nearest the mean over the corners
   loaded, and sign-off loads one: run rel3's shift session (SS and FF in
   one session) read +5.3 ps from ``ring_in_node[1]``, where sign-off read
   -1.7 ps at FF. A size change is set back, an added or removed cell stops
   the stage. Runs r9e and
   r9f (``runs/r9_87411f5.rst``).
#. ``eco2`` (``flow/route.mk``, SECOND ECO ROUND): the three ``eco``
   sessions, the ECO route and the four ``eco_vt`` sessions again, on the
   first round's last database and its SPEF, in ``build/eco2``
   (``ECO_ROUNDS=2`` makes its database the final stage's input,
   ``ECO_ROUNDS=1`` the first round's). Why: on run rel5 the first
   round's ECO route changed parasitics (12,059 violations after its 0th
   iteration), and after its Vt swaps hold in shift read -20.6 ps at FF
   and 9 pins stood over the 320 ps slew limit at SS (up to 386 ps, scan
   links from ``u_rx.completion_data`` flops: an SDFHx1 QN into a load
   89 um away), which swaps alone can't mend.
#. ``eco3`` (``flow/route.mk``, THIRD ECO ROUND; ``ECO_ROUNDS=3``): the
   functional patch of ``flow/eco_patch.tcl`` on the second
   round's last database, then a round as ``eco2`` on its SPEF, in
   ``build/eco3``. The patch gives a database synthesized before 8ada353
   the PLL control of ``rtl/clkrst.sv``: the divider register's select
   becomes an OR3 of the synchronizer's QN, the RST flop's QN and
   ``test_mode`` (12 pins), and an AO22 makes the RST flop hold while
   ``test_mode`` is 1. It writes a database whose cones already read the
   RST flop and ``test_mode`` unchanged (run on 1beb106's synthesized
   netlist: unchanged; not run on a laid-out database of the mended RTL),
   and stops on a partly mended one. Sign-off's ``equiv``, ``rtl`` and
   ``gatesim`` prove the patched netlist (run rel6, ``runs/rel6_1beb106.rst``).
#. ``eco4`` (``flow/route.mk``, FOURTH ECO ROUND; ``ECO_ROUNDS=4``, the
   default): the functional patch of ``flow/eco_patch_reset.tcl`` on the
   third round's last database, then a round as ``eco2`` on its SPEF, in
   ``build/eco4``. The patch gives a database synthesized before 4a15474
   the ``rst_n`` path of the PLL control flops: their asynchronous clear
   and preset move onto their own TIEHI nets (7 pins), and 18 cells come in
   (the flop ``u_clkrst.ref_reset_retimed``, the two flops of
   ``u_clkrst.u_lock_ref``, four inverters, the stop gates NOR2, AND4 and
   NAND4, an AO22 on the RST path, an AND2 on the divider select, and one
   AND2 or OR2 on each divider data bit). It writes a database with
   ``ref_reset_retimed`` and no asynchronous pin of the seven flops off a
   TIEHI unchanged (run on 4a15474's synthesized netlist and on its own
   output: unchanged), and stops on a partly mended one (one pin put back:
   stopped). Sign-off's ``equiv``, ``rtl`` and ``gatesim`` prove the
   patched netlist (run rel7, ``runs/rel7_c8bba72.rst``).
#. ``final`` (``flow/final.tcl``): names without brackets, supplies
   checked, empty special wires removed (the supply patch leaves one per
   global route, and KLayout reads its bare ``+ ROUTED`` as a via name),
   DEF, netlist and SPEF written; GDS streamed by the platform's
   ``def2stream.py`` with absolute LEF paths in the layer map's ``.lyt``;
   the stage fails when KLayout reports an invalid via name.

Corners and modes in repair
---------------------------

* Setup is repaired at SS (``define_corners ss ff``), hold at FF, in one
  session with both corners' Liberty; sign-off times each corner alone.
* ``scan_en`` is held at 0 during setup repair. Both sign-off modes hold it
  constant (0 in ``func``, 1 in ``shift``), so no SE pin is a sign-off
  endpoint. Left free, the 21,000 SE pins behind one port with 300 ps
  outside gave 22,683 setup misses down to -2541 ps and took the repair's
  passes (run cts, a59baa2).
* ``scan_en`` is free during hold repair after the tree, so that the shift
  paths (SI) and the functional paths (D) are both repaired. In the ECO,
  hold is repaired with ``scan_en`` at 0 (setup kept; sign-off times the SI
  arcs in ``func`` too, since they have no condition) and then at 1 with
  setup misses allowed: shift runs ``test_clk`` at 10 ns with 7 ns for a
  scan link, while the flow SDC times SI at the 1 ns core clock.
* Repair uses no ``*xp*`` or ``*x1p*`` cell; from the global-route repair
  on, the HB delay cells are allowed for hold.

Parasitics
----------

* Placement stages use the platform's ``setRC.tcl`` (one RC for all signal
  layers) and M5 for clock wires; M8 and M9 get the extraction rules'
  resistance (8.4e-3 and 8.9e-3), which the platform leaves at zero.
* Extraction (``flow/extract.tcl``, ``flow/final.tcl``) uses the kit's
  ``rcx_patterns.rules`` with the via resistances of the platform's
  ``setRC.tcl`` set on the cut layers (``flow/cut_resistance.tcl``); the
  technology LEF gives the cuts none.
* Names with brackets that are not escaped (``scan_input_scan_in[4]``,
  ``input_ring_in_data[14]2781``, made by the scan and placement stages)
  are written as bus bits in Verilog and as escaped names in SPEF;
  ``flow/rename_brackets.tcl`` renames them (16 nets, 24 cells) before
  extraction, in the ECO and in the final stage.
* The placement estimate was optimistic: -82.3 ps after the repair stage,
  -676.0 ps (TNS -291.7 ns) on the first global route of the same design
  (runs ``repair`` and ``groute1``). The worst paths were long nets of a
  few loads routed on M2 and M3 (a BUFx2 into 88 fF, 466 ps of slew). The
  global-route repair stage is there for this.

Supplies
--------

* ``flow/supply_patch.tcl``: the two ``fakeram7_64x28`` of the host-request
  table are stacked, and the core grid's M6 VDD strap runs along their seam.
  The floorplan's SRAM grid trimmed their M5 VDD straps short of it, so both
  macros' VDD pins were cut off (signoff ``macros`` and ``grid`` on the tree
  database). The patch extends the 14 straps to the M6 strap and adds the
  grid's own M5-M6 via. The floorplan stage does not make these shapes: the
  next floorplan change should.
* ``flow/supplies.tcl``: ``global_connect`` skips cells marked dont_touch
  (the export chains' buffers, ODB-0383); their mark is lifted around it.
  Every stage from repair on ends with no supply pin off its net.

Own checks on the final database
--------------------------------

* ``make analog-ir``: VDDA and VSSA static drop by PSM, fed at the six
  feed points each that ``signoff/okabena_flr.power.toml`` lists, the PLL
  drawing 2 mW; bound 2% of 0.7 V. ``make analog-ir-selftest``: the same
  with the PLL at 50 mW must fail.
* ``make clock_report`` with ``CLOCK_REPORT_ODB`` and ``CLOCK_REPORT_SPEF``
  of the final stage: insertion, skew and export latency on extracted
  parasitics.
* ``make scan_flush SCAN_FLUSH_NETLIST=build/final/okabena_flr.v``: every
  chain shifted and compared on the final netlist.

Tool traps met in the ECO (run eco1)
------------------------------------

* ``read_spef`` without an estimate first: the resizer times every net it
  makes or changes with no wire (EST-0027).
* An edit to the netlist (``repair_tie_fanout``) after the estimate: the
  resizer refuses to start (EST-0104). Every edit comes first.
* ``global_route -start_incremental`` on the routed database: the setup
  repair stopped with GRT-0703. The ECO routes the touched nets by a new
  global route after the repair instead.
* The detailed router on a database where most nets keep their wires
  stopped with DRT-1231 on pins of untouched flops (runs eco1 and eco2,
  four times). Cause (run eco4 on r4's ECO): 57 kept wires land on the M2
  strap of an SDFHx1 D, SE or SI pin 3 to 9 dbu off the nearest access
  point, at a gcell line; a routing window that holds the landing but no
  access point stops the router. Those nets now lose their wires before
  the route. Routing every net again (run eco3) also avoided it.
