Hand-off notes: okabena_flr
===========================

* Written at commit 33edb50, brought up to date at the landing of runs r6
  and r7, of run r8, of runs r9 to r9f, of runs rel1 and rel2, of run
  rel6 and of run rel7 (status, clock, IR, power and view figures below). Every
  figure names the run that made it (run names as in ``runs/runs.rst`` and
  the records under ``runs/``). Where no run made a figure, the notes say
  "not measured" and name the run that would make it.
* Status: **signed off**. The whole sign-off run signoff_rel7 on run rel7
  (RTL 4a15474, ``runs/rel7_c8bba72.rst``): SIGNOFF PASS, 29 checks
  passed; setup at SS +9.0 ps, hold at FF +8.7 ps in func and +5.7 ps in
  shift, clock slew 37.4 ps at TT, static IR and power pass. The own
  checks pass 6 of 6 on the same database, hand-off views of rel7's final
  database included (``make views-check``: PASS).
* rel7 is run rel5's layout (every stage from an empty build folder,
  synthesis of d9e22c2, flow of c6a5830) with a second ECO round
  (ee7c8dc), a third that patches the PLL divider mends of
  ``rtl/clkrst.sv`` (``flow/eco_patch.tcl``, run rel6) and a fourth that
  patches its ``rst_n`` mend (``flow/eco_patch_reset.tcl``), each
  repairing timing again.
* Release 1.0 was run rel2 (RTL 87411f5, signoff_rel2, SIGNOFF PASS).
* r9f (signoff_r9f), r8 (signoff_r8, the tree-stage defect) and r4
  (signoff5) are the earlier routed runs; figures of r9f below stand where
  rel7, rel6 and rel2 did not change them or where the table names r9f.
* Block: die 196.884 x 293.220 um (57,730.3 um2, fixed outline), core
  192.564 x 288.900 um. 19 macros: 8 ``fakeram_256x128``, 8
  ``fakeregfile_64x64``, 2 ``fakeram7_64x28`` and ``u_pll`` (``flr_pll``,
  40 x 40 um). 101,299 cells at synthesis (4a15474, rel7's
  ``files.synth``); 133,696 standard cells routed (rel7 final, 7,564
  taps; rel6: 133,664; rel2: 141,237).

Pin map
-------

* 2,827 signal pins plus VDD, VSS, VDDA and VSSA (LEF of r4, run
  handoff_views2). ``flow/pins.tcl`` has not changed since the first
  floorplan, so r4 and r5 have the same pin map.
* Each edge takes its ports in a fixed order, bits ascending, spread evenly
  and alternating between the edge's two layers: M4/M6 west and east, M5/M7
  north and south. Each pin snaps to its layer's track (0.048 um on M4 and
  M5, 0.064 um on M6 and M7). Pins are 0.5 um deep; 0.024 um wide on M4/M5
  and 0.032 um on M6/M7.
* Supply pins: VDD and VSS are core-grid shapes. VDDA and VSSA lie over
  the PLL only. The bumps are on M9 (Power).
* No pin sits beside the PLL: the west edge starts at y 52.0 um and the
  south edge at x 52.0 um, 2 um past the keep-out.
* The offsets below are computed from ``flow/pins.tcl`` on the fixed
  outline, not read from a LEF.

========================================  =====  ====  ====================================  =======================
Group, in edge order                      Edge   Pins  Offset along the edge (um)            Spacing
========================================  =====  ====  ====================================  =======================
``ref_clk``, ``clk_out_w``, ``rst_n``     west   3     y 52.00 (M4), 52.18 (M6), 52.36 (M4)  0.180 um (0.36 a layer)
``iso_*``                                 west   28    y 52.54 to 57.41                      as above
``pcie_tx_*`` (with ready, np_ok)         west   646   y 57.59 to 173.82                     as above
``pcie_rx_*`` (with ready, np_ok)         west   645   y 174.00 to 290.06                    as above
``clk_out_e``                             east   1     y 3.16 (M4), south end                0.210 um (0.42 a layer)
``qe_tx_*``                               east   673   y 3.37 to 144.51                      as above
``qe_frz_*`` (notice and ack)             east   20    y 144.72 to 148.71                    as above
``qe_rx_*``                               east   673   y 148.92 to 290.06                    as above
``ring_clk``                              north  1     x 148.00 (M5)                         0.448 um (0.9 a layer)
``ring_in_*``                             north  51    x 148.45 to 170.86                    as above
``ring_out_*``                            north  51    x 171.31 to 193.72                    as above
``test_clk``, ``test_mode``, ``scan_en``  south  3     x 52.00, 56.17, 60.34                 4.168 um
``scan_in[0:15]``                         south  16    x 64.51 to 127.03                     as above
``scan_out[0:15]``                        south  16    x 131.20 to 193.72                    as above
========================================  =====  ====  ====================================  =======================

* Exact per-pin map: the LEF that ``make views`` writes,
  ``build/views/okabena_flr.lef``. To list pin, layer and rectangle::

    awk '/^ *OBS/ {exit}
         /^ *PIN /   {pin = $2}
         /^ *LAYER / {layer = $2}
         /^ *RECT /  {print pin, layer, $2, $3, $4, $5}' build/views/okabena_flr.lef

* West and east pin orders for the neighbours (port, layer, x, y; south
  to north) are in ``build/floorplan/okabena_flr.pin_order.txt``
  (``make pin-orders``). No run records a revision of this file.

Clocks
------

============================  =======================================================================  =========  ===========
Clock                         Source                                                                   Period     Mode
============================  =======================================================================  =========  ===========
``ref_clk``                   port, west; feeds ``u_pll/REFCLK`` and the PLL control flops             10,000 ps  func, shift
``core_clk``                  ``u_pll/CLKOUT`` = ``ref_clk`` x ``FBDIV`` (10 at reset)                 1,000 ps   func
``ring_clk``                  port, north                                                              4,000 ps   func
``test_clk`` (scan)           port, south                                                              10,000 ps  shift
``clk_out_w``, ``clk_out_e``  generated on the ports from ``core_clk`` (func) or ``test_clk`` (shift)  as master  func, shift
============================  =======================================================================  =========  ===========

* ``core_clk``, ``ring_clk`` and ``ref_clk`` are asynchronous to each other,
  and the block synchronizes every crossing itself.
* ``test_mode`` selects the root muxes: ``u_clkrst.u_core_mux`` passes
  ``u_pll/CLKOUT`` or ``test_clk``, and ``u_clkrst.u_ring_mux`` passes
  ``ring_clk`` or ``test_clk``. The core mux is SLVT and FIRM at
  (51.08, 50.54) um before grid snap, just northeast of the keep-out.
* Uncertainty 30 ps setup, 8 ps hold. Derates 0.95 / 1.05; SRAMs and PLL
  0.90 / 1.10.
* Core tree bounds from ``u_pll/CLKOUT``: insertion at most 350 ps and
  skew at most 80 ps, judged at every corner; exports 150 +/- 20 ps,
  judged at SS only (TT and FF printed).
* Each export is a ``dont_touch`` buffer chain from the core mux to a
  BUFx12 beside its pin. The chain is the one whose SS latency comes
  nearest 150 ps.
* Export target (``doc/integration.rst``): each neighbour's tree adds
  200 ps at SS (160 ps at TT, 140 ps at FF), so its registers see the clock
  at about 350 ps at SS, the same as the block's latest sinks. The figures
  are assumed; no run measured a neighbour's tree.

Export latency from ``u_pll/CLKOUT``, ``clk_out_w`` / ``clk_out_e``, ps, 6 fF:

=====================================================  =============  =============  =============
Run, parasitics                                        SS             TT             FF
=====================================================  =============  =============  =============
r4 final, extracted SPEF (clock report, signoff5)      147.1 / 130.2  111.1 / 100.9  91.3 / 85.1
r4 Liberty models, rise arcs (handoff_views2)          149.9 / 132.9  113.1 / 102.8  92.8 / 86.5
r4 tree on its global route (clock_r5 trials)          155.6 / 158.2  117.5 / 124.0  96.4 / 105.4
r5, placement estimate                                 150.7 / 168.6  not measured   not measured
r5, first global route's guides                        154.3 / 158.2  not measured   not measured
r8 final, extracted SPEF (clock report, own checks)    150.8 / 137.0  113.9 / 107.1  93.5 / 90.8
r9f final, extracted SPEF (clock report, own checks)   150.8 / 137.9  113.8 / 107.7  93.3 / 91.3
rel2 final, extracted SPEF (clock report, own checks)  150.8 / 137.0  113.9 / 107.0  93.5 / 90.7
rel6 final, extracted SPEF (clock report, own checks)  152.0 / 133.7  114.8 / 103.8  94.2 / 87.6
rel7 final, extracted SPEF (clock report, own checks)  152.0 / 133.7  114.8 / 103.8  94.2 / 87.6
=====================================================  =============  =============  =============

* r8's and r9f's figures come from ``make clock_report`` on their final
  databases (``runs/r8_87411f5.rst``, ``runs/r9_87411f5.rst``); r8's
  netlist had the tree-stage defect (24 unclocked flops, not counted by
  the report); r9f counts 20,216 flops and 26 SRAM clock pins. r5 was
  never routed.
* Neighbour arrival at SS, rel7 final plus the assumed 200 ps: 352.0 ps
  west and 333.7 ps east. The block's own sinks span 276.6 to 341.9 ps,
  mean 313.5 ps (rel7 and rel6; rel2: 275.2 to 341.1 ps, mean 304.5 ps; r4: 287.9
  to 409.6 ps).
* ``clk_out_w`` arrives after ``clk_out_e`` by 17.0 ps at SS, 10.3 ps at TT
  and 6.3 ps at FF (rise, r4 models, handoff_views2).

Modes and test
--------------

* func: ``test_mode`` = 0. ``scan_en`` is 0 at sign-off (``SIGNOFF_MODE``);
  the flow leaves it free so that hold repair also sees the scan links.
* shift: ``test_mode`` = 1 and ``scan_en`` = 1. Both muxes pass
  ``test_clk`` at 100 MHz, and the reset synchronizers pass ``rst_n``
  straight through (``constraints/shift.sdc``). A change of ``test_mode``
  needs ``rst_n`` afterwards.
* ``scan_en`` drives every SDFH SE pin and every clock gate's test enable.
* 16 chains. ``scan_in[k]`` feeds chain k's first SI through a port
  buffer, and the last flop's QN drives ``scan_out[k]``. Chains take the
  ``scan_in`` ports west to east. No chain mixes domains, so no lockup
  latch is needed. Synchronizer flops and flops with an asynchronous clear
  are left out.
* Each SDFH stage inverts, so a bit leaves an odd-length chain inverted.
* r4: 14 core chains of 1,416 to 1,417 flops and 2 ring chains of 712
  (``runs/clock_r5.rst``), 12 synchronizer flops kept out. ``scan_flush``
  on the final netlist passes all 16 chains with 0 wrong (signoff5 own
  checks).
* r5: 21,380 flops in 16 chains (core 15, ring 1), 12 kept out. r5's chain
  lengths and flush are not measured. The next run's scan report and
  ``make scan_flush`` would give them.
* The tree stage stitches the chains again within clock branches
  (``flow/restitch.tcl``) into ``build/cts/chains.tsv``, which
  ``scan_flush`` reads. In r5 this cut links across branches from 8,119
  to 316, and links more than 20 ps apart from 1,526 to 67.

Reset and PLL sequencing
------------------------

* ``rst_n`` (asynchronous, active low) resets both domains. Each domain
  releases it through its own two-flop ``reset_sync``.
* PLL lock low resets the core alone, asynchronously:
  ``core_clear_n = rst_n & ((LOCK & lock_ring) | test_mode)``
  (``rtl/clkrst.sv``). ``CLKOUT`` stops while the PLL is unlocked.
* Lock is synchronized into both domains: ``u_lock_core`` feeds the core
  reset and ``u_lock_ring`` feeds ``STATUS.PLL_LOCK``. The core clear is
  released only after the ring has seen lock. The core leaves reset two
  core cycles after its synchronizer sees lock (``doc/interface.rst``).
  The PLL model locks 16 ``ref_clk`` cycles after its reset.
* ``PLL_CTRL`` (0x010, ring domain) resets to 0x00000A00: PLL running,
  divider 10. The divider takes a write only while ``PLL_CTRL[0]`` already
  reads 1 (PLL held in reset, ``rtl/ring_regs.sv``). To change it:

  #. Write [0] = 1. Lock drops and the core enters reset.
  #. Write the divider, keeping [0] = 1.
  #. Write [0] = 0 with the same divider in [13:8]. This write still
     loads the divider, since [0] reads 1 until it lands.
  #. Wait for ``STATUS.PLL_LOCK``.

* After a core reset the core loads its configuration by transfer and
  holds its ports closed until ``STATUS.CORE_READY``. It then issues no
  tag for one ``CPL_TIMEOUT`` x 64 cycle window, counting only cycles with
  ``pcie_rx_ready`` at 1. While a domain is in
  reset, its ``ready``, ``np_ok`` and ``valid`` outputs are 0.
* The crossings are bounded by ``set_max_delay -ignore_clock_latency``:
  1,000 ps in func and 7,000 ps in shift, with no hold check. Sign-off
  ``crossings`` passes (signoff5).

Port budgets and loads
----------------------

* West (``pcie_*``, ``iso_*``) and east (``qe_*``) budgets run from the
  port to the neighbour's register clock: the export's latency plus the
  neighbour's tree, 200 ps at SS, 160 ps at TT and 140 ps at FF.
  ``constraints/func.sdc`` states them against
  the block's mean register arrival, moved by that offset
  (``doc/constraints.rst``, Port budgets); ring and test budgets run from
  the mean arrival. Every input is driven by ``BUFx4_ASAP7_75t_R``.
* rel7 is closed against these budgets (signoff_rel7: port output setup
  +14.5 ps at SS, output hold +29.9 ps at FF); rel2 was closed against budgets
  counted from the block's own mean arrival.

==========================================  ==========  ============================  =========
Ports                                       Clock       Max delay outside (ps)        Load (fF)
==========================================  ==========  ============================  =========
``pcie_*`` (west, abutted)                  core_clk    400                           4
``qe_*`` (east, across a channel)           core_clk    500                           10
``iso_*`` (west)                            core_clk    450                           6
``ring_in_*``, ``ring_out_*`` (north)       ring_clk    1,600 of 4,000                8
``test_mode``, ``scan_*`` in func           core_clk    300 (30%)                     6
``clk_out_w``, ``clk_out_e``                exports     none                          6
every data port in shift                    test_clk    3,000 (30% of 10,000)         6
``rst_n``                                   none        max delay 1,000 / 7,000       none
==========================================  ==========  ============================  =========

* Every input is registered beside its pin, and every output comes from a
  register beside its pin.
* The SDC sources the sign-off tool's SDC helper (``at_mean_arrival``). A
  parent needs that helper or must set its own port delays.

Power
-----

* All supplies are at 0.7 V. VDD and VSS feed the core grid. VDDA and VSSA
  feed only the PLL's own grid, which stays 10 um clear of the core grid.
* Core grid: M1/M2 rails; M5 0.12 um at 5.4 um; M6 0.288 um at 10.8 um;
  M7 0.544 um at 10.8 um; M8/M9 2.0 um at 6.0 um. The SRAM macro grids
  reach the SRAMs' M4 bars. The grid is cut out on M1 to M9 over
  (0,0)-(50,50) um.
* PLL grid: M7 0.544 um at 4 um on the PLL's M6 bars; M8/M9 1.6 um at 8 um.
* Bump map (``flow/bumps.tcl``, written to
  ``signoff/okabena_flr.power.toml``; r3 and r4 give the same file):

  * VDD and VSS each sit on a 40 um grid, with VSS offset 20 um in x and y.
    There are 31 VDD and 34 VSS bumps (16 um pads, off the PLL keep-out),
    with 243 VDD and 264 VSS feed points on M9.
  * A VDDA bump sits over the PLL at (10, 20) um and a VSSA bump at
    (30, 20) um, with 6 feed points each.
  * The 40 um pitch comes from the script's estimate of 1.68% drop
    (``doc/floorplan.rst``). That figure is an estimate.

* Power at the workload: 183.60 mW (signoff_rel7 ``power_mw``, mode func,
  TT; signoff_rel6 190.40 mW; signoff_rel2 192.68 mW; signoff5 on r4:
  179.82 mW). rel7's workload run has fewer core edges in a longer run
  than rel6's (the PLL starts after the power-on ``rst_n``:
  ``runs/rel7_c8bba72.rst``).
  Standard-cell power uses the workload run's activity (``doc/plan.rst``).
  Macros count only their ``macro_mw`` budgets: 58 mW on VDD, plus the
  PLL's 2 mW on VDDA.
* Not read out here: power per supply net (in signoff_rel7's ``power``
  report, not committed).

Static IR, bound 3% on VDD and VSS, 2% on VDDA and VSSA:

======  ===========================  ==============================  ===============================  ===============================
Net     signoff5 (r4, ``ir``)        r4 final, own ``analog-ir``     rel2 (signoff_rel2 ``ir``; own)  rel7 (signoff_rel7 ``ir``; own)
======  ===========================  ==============================  ===============================  ===============================
VDD     16.4 mV, 2.34%               not in the check                16.4 mV, 2.34%                   15.6 mV, 2.23%
VSS     13.5 mV, 1.93%               not in the check                11.9 mV, 1.70%                   13.0 mV, 1.86%
VDDA    1.30 mV, 0.19%               1.220 mV, 0.174% (PLL 2 mW)     1.30 mV, 0.19%; own 0.174%       1.30 mV, 0.19%; own 0.174%
VSSA    1.47 mV, 0.21%               1.400 mV, 0.200%                1.47 mV, 0.21%; own 0.200%       1.47 mV, 0.21%; own 0.200%
======  ===========================  ==============================  ===============================  ===============================

* signoff6 did not print ``ir``. EM is not measured. The largest supply
  segment currents were 7.6 mA (VDD) and 8.7 mA (VSS) on M9 in signoff2
  (``runs/ir_grid_trials.rst``).

Keep-outs and routing layers
----------------------------

* ``u_pll`` is FIRM, R0, at (0,0)-(40,40) um. A placement blockage covers
  (0,0)-(50,50) um, so no cell lies within 10 um of the PLL.
* Routing obstructions on M1 to M7 cover the PLL box and admit only supply
  nets, so no signal routes over the PLL. The VDDA and VSSA straps reach
  its M6 pins.
* The PLL's own LEF obstructs M1 to M5, and M6 outside its supply stripes.
  REFCLK, RST and FBDIV are on its north edge (M5); CLKOUT and LOCK are on
  its east edge (M4).
* Signal layers: the limits allow M1 to M7. The flow routes signals on M2
  to M7 (M1 holds cell pins and rails) and clocks on M4 to M7. M8 and M9
  carry only the supply mesh.
* r4's routed wire (um): M2 208,264; M3 464,060; M4 238,901; M5 215,027;
  M6 133,540; M7 56,855; nothing on M1, M8 or M9.
* The block LEF obstructs the whole die on M1 to M9
  (``-bloat_occupied_layers``; run handoff_views), so a parent routes
  nothing over the block.

Views
-----

* ``make views`` (``flow/views.mk``, ``scripts/handoff_views.tcl``) writes
  to ``build/views/``:

  * the abstract LEF ``okabena_flr.lef`` (CLASS BLOCK, die size);
  * ``okabena_flr_ss.lib``, ``_tt.lib`` and ``_ff.lib`` at 0.63 V 100 C,
    0.70 V 25 C and 0.77 V 0 C. Each comes from its own session, with that
    corner's Liberty files, the final SPEF, and ``constraints/func.sdc``
    less ``set_driving_cell``. The SRAM views are typical only;
  * copies of the final ``okabena_flr.gds``, ``.v`` and ``.spef``, and of
    ``constraints/func.sdc`` as ``okabena_flr.sdc``.

* It does not write a shift constraint view (use ``constraints/shift.sdc``
  at the same commit) or a test-mode model. There is no SPEF per corner:
  one SPEF, extracted with the kit's ``rcx_patterns.rules``, serves all
  three corners.
* PLL views in ``views/``: ``flr_pll.lef`` and ``flr_pll_ss/tt/ff.lib``,
  from ``scripts/flr_pll_views.tcl``. The model is ``models/flr_pll.v``.
  Sign-off ``rebuilt`` compares them with a fresh ``make pll-views``.
* Model clock: ``core_clk`` sits on the ``ref_clk`` pin as an ideal x10
  PLL with a 1,000 ps period. A model edge at ``ref_clk`` is the
  ``core_clk`` edge at ``u_pll/CLKOUT``. ``pcie_*``, ``qe_*``, ``iso_*``
  and scan arcs relate to ``ref_clk``; ``ring_*`` arcs relate to
  ``ring_clk``.
* Exports: each has one combinational, positive-unate arc from ``ref_clk``.
  A ``clk_out_w`` edge is the model edge plus its arc, and likewise for
  ``clk_out_e``. Subtract the arc to read a figure against an export.
* In a parent, put ``create_clock -name core_clk -period 1000`` on the
  block's ``ref_clk`` pin and propagate it. The views do not model the
  ``REFCLK``-to-``CLKOUT`` phase or the 100 MHz ``ref_clk``. Paths
  between the parent's ``ref_clk`` domain and the core interface are
  crossings and are not timed.
* ``make views-check`` (``scripts/check_views.py``) judges the LEF and
  the three models. Every netlist port must be a pin with the same
  direction, and the LEF size must equal the die. Every clocked input needs
  setup and hold arcs (or recovery and removal). Every non-export output
  needs a clock-to-output arc (tie-driven outputs excepted), and each
  export a combinational arc from ``ref_clk``. Every arc must relate to its
  interface's clock pin and never to an output. Unclocked inputs:
  ``ref_clk``, ``ring_clk``, ``test_clk``, ``rst_n``, ``test_mode``.
* Views by run:

  * final2 (a59baa2), run handoff_views: FAIL. 1,350 of 1,404 clocked
    inputs have no arc.
  * r4 (655d093), run handoff_views2: LEF (196.884 x 293.22 um) and the
    three models were written to ``/var/cache/okabena/views_work/views``,
    not committed. ``make views`` was not run, so ``build/views`` holds no
    copies. PASS at SS, TT and FF: 1,404 of 1,404 inputs, 1,412 of 1,412
    outputs (4 tie outputs left out), both exports.
  * r5, r6 and r7: no views, since none was routed.
  * rel6 (1beb106), inside ``make own-checks``: ``make views-check`` PASS
    at SS, TT and FF.
  * rel7 (4a15474), inside ``make own-checks``: ``make views`` wrote
    ``build/views`` (not committed); ``make views-check`` PASS at SS, TT
    and FF: 1,404 of 1,404 clocked inputs, 1,416 outputs judged besides
    the exports (tie outputs left out), both exports, LEF 196.884 x
    293.22 um. Arcs read out by ``make views-arcs``
    (``scripts/view_arcs.py``, ``runs/rel7_excerpts/views_arcs.txt``).

Worst arcs of the rel7 models, ps (``make views-arcs``; setup and hold:
largest constraint, rise or fall; clock to output at the SDC loads: pcie
4 fF, qe 10, iso 6, ring 8):

============================================  =======================  =======================  =======================
Arc (setup / hold / clock to output)          SS                       TT                       FF
============================================  =======================  =======================  =======================
``pcie_*``                                    124.3 / 179.5 / 834.6    53.4 / 159.8 / 610.2     19.8 / 156.1 / 494.8
``qe_*``                                      42.9 / 190.5 / 764.8     24.6 / 160.5 / 595.9     8.2 / 155.5 / 523.3
``iso_*``                                     -49.9 / 197.3 / 673.3    -64.1 / 160.3 / 499.3    -77.6 / 147.1 / 407.2
``ring_*`` (setup / clock to output)          691.1 / 744.0            474.3 / 546.7            351.2 / 436.7
``scan_en`` (setup)                           3,649.4                  3,013.8                  2,620.0
============================================  =======================  =======================  =======================

Misses and weaknesses
---------------------

``signoff/pending`` is empty at signoff_rel7: nothing that sign-off judges
is open. Margins an integrator should know (signoff_rel7,
``runs/signoff_rel7/items.txt``):

* Setup at SS +9.0 ps (``u_tagtab.valid[5][32]`` to
  ``u_tagtab.offer_row[4]``); port output setup at SS +14.5 ps
  (``u_rx_buffer.select_data[12]`` to ``qe_rx_data[295]``).
* Hold at FF +8.7 ps in func (``u_tx.count_cpl_dropped`` to
  ``u_status.add_cpl_dropped[1]``) and +5.7 ps in shift (``ring_in_data[11]``
  to ``u_regs.pll_divider[3]``); at TT +15.5 ps, at SS +25.7 ps.
* At power-up ``rst_n`` is held low for at least four ``ref_clk`` periods
  with ``ref_clk`` running (``doc/interface.rst``, Clocks and resets).

Margins of release 1.0 (signoff_rel2, ``runs/signoff_rel2/``):

* Setup at SS +3.1 ps (``pcie_tx_ready`` to ``u_tx.u_buffer.entry[1147]``,
  a port budget path); the input budget of ``pcie_tx_ready`` is used to
  within 3.1 ps.
* Hold at FF +6.0 ps in func and shift (``u_rx.u_queue.slot[2][495]`` to
  ``u_rx_buffer``); at TT +14.1 ps, at SS +20.6 ps.
* ``clkbuf_leaf_89_clock_trunk_net_0`` (16 registers of the tag table) is
  an L cell where the rest of the tree is SL: the Vt-swap ECO slowed it
  for a later capture at ``u_tagtab.offer_row[0]`` (``runs/rel2_abc8cf1.rst``).

Misses of the earlier runs, now passing in signoff_rel2: setup at SS
(signoff_rel1 -0.019 ps on one endpoint), hold in shift (signoff_r9f -5.8
ps at TT, -15.5 ps at FF), clock slew at TT (signoff_r9f 70.1 ps), r8's
tree-stage defect (gatesim, structure, equiv, rtl, crossings, power, ir,
constrained), slew (r8 58 pins, r9 63 pins at SS). The own clock report
passes on rel2's SPEF (341.1 / 65.9 ps at SS). From r4's views: the
``scan_en`` setup arc was 3,666.6 ps at SS, cause not traced; model input
slew is 0 ps, so setup into the block is 8.0 ps optimistic in a 7-cell
check; a neighbour one buffer from ``clk_out_e`` missed hold on
``qe_tx_valid`` by 28.8 ps at FF (not measured again on rel2's views).

Other misses (``runs/signoff_r4.rst``, README open items, run records):

* signoff5 drc and lvs failed: the GDS lacked 2,708,446 shapes (fixed in
  c723d73). probe_gds (lvs 7 of 7, drc 3 of 3) and signoff6 pass them on
  the fixed GDS. signoff6 stopped before its verdict, without printing
  ``ir``, ``routing``, ``goals``, ``levels``, ``faults`` or ``record``.
* r5 placed at -277 ps (TNS -197.1 ns) against a -50 ps bound; r4 placed
  at -62 ps. ``repair_timing`` stopped with RSZ-0062. 33edb50 and 87411f5
  change the RTL of the worst placed paths: r6 placed at -104 ps, r7 at
  -77 ps; r7's second global route reads -89.8 ps at SS, outside the 30 ps
  route gate (``runs/r7_87411f5.rst``).
* r5 tree: insertion 394.9 ps (miss), skew 78.7 ps, placement estimate.
* r5 first global route: -253.1 ps, outside the 30 ps route gate. Its
  repair reached -138.8 ps at about 560 of 600 iterations, then stopped
  with the machine; no database was written.
* The incremental ECO route (eco4) stopped at 23.7 GB. r4's ECO (-104.3 ps
  in the resizer) was never routed.
* Issue 12 (hand-off notes, release run, release 1.0) is open. No release
  run is recorded.
* View gaps: no test-mode model; the ``rst_n`` max delay is not in the
  models; arcs are late-only with no derates (hold out of the block 3.7 ps
  optimistic in the 7-cell check); the full design has not been compared
  flat against its model.

Weaknesses (README):

* About twice the first plan's 48,000 cells at every ``NUM_VF``
  (``runs/size.rst``).
* A buffered completion's 1,000-cycle wait bound fails with long idle gaps
  inside an open ``pcie_rx`` TLP: 1,205 cycles with 1,200 idle edges
  (scratch run). The bench does not check this.
* The drain hold keeps ``pcie_rx_ready`` low for up to about 600 cycles
  after back-pressure.
* Two clock gates have their enable tied high; the tree stage removes them
  (``runs/cts_a59baa2.rst``).
* ``iso_done`` counts are 8 bits per function (about 9,500 cells). Beyond
  255 owed notices, an event gets no notice of its own.
* The placement estimate hides long M2/M3 nets: -82.3 ps placed, against
  -676.0 ps on the global route and -777.2 ps extracted (a59baa2).
* Hold repair on placement parasitics left -62.9 ps at FF after 16,129
  buffers (a59baa2).
* After the ECO, flow STA read -65.4 ps where sign-off read -165.6 ps
  (final3).
* Hold fails at FF on 276 ``fakeregfile_64x64`` ``raddr_in`` endpoints
  (final3); the register files have only a typical view.
* Mutant survivor ``rtl/cplbuf.sv:180`` (ci5) is reasoned equivalent, not
  proved.
* M6 straps over the tag stack: 295 overflow in the placement estimate
  (r4), and 17 extra iterations on r3's first global route.
* Run time: setup repair after the tree 4,417 s with 14,547 hold buffers
  (r3); a whole sign-off run 1 h 27 min at ``-j 14`` (signoff5).
* Slew repair on the first global route's guides does not hold: -460.2
  against -295.3 ps, and 843 slew misses (r4, signoff5).
* ``flow/supply_patch.tcl`` leaves an empty special wire on each global
  route; ``flow/final.tcl`` removes it (c723d73).
* Export chains are chosen on placement parasitics and not rechecked
  after routing (``doc/clocking.rst``). ``clk_out_e`` reads 168.6 ps on
  r4's placement estimate and 130.2 ps on its SPEF.

Rebuilding the views from a commit
----------------------------------

* ``build/`` is not committed (``.gitignore``). Work in a clone or
  worktree at the commit, with ``FLOW_HOME`` pointing at ORFS and its
  asap7 platform. You need OpenROAD, OpenSTA, Yosys with read_slang,
  KLayout and the ``signoff`` command.
* Targets in order, with the default thread settings of ``Makefile`` and
  ``flow/*.mk``:

  #. ``make synth``: ``NUM_CORES`` 4.
  #. ``make floorplan`` (4 threads). It also writes the pin orders and
     rewrites ``signoff/okabena_flr.power.toml``, which is committed and
     generated; ``git diff`` on it must stay empty.
  #. ``make place``: 4 threads.
  #. ``make scan cts repair``: scan 4 threads. ``CTS_THREADS`` 4, with
     ``CLOCK_RESTITCH`` 1 and ``CLOCK_GATE_SPLIT`` and
     ``CLOCK_GATE_FLAVOUR`` at 0. ``REPAIR_THREADS`` 8.
  #. ``make route``: first global route (``GROUTE1_THREADS`` 8);
     ``grt_repair`` (``GRT_REPAIR_THREADS`` 8, ``GRT_REPAIR_SETUP`` 1);
     second global route with one round of repair on its guides
     (``GROUTE2_THREADS`` 6); route gate (``ROUTE_GATE_PS`` 30); detailed
     route and fill at 14 threads (``ROUTE_THREADS``). Each count is
     pinned because the global route and its repair repeat exactly only at
     one count (``runs/r8_87411f5.rst``; run rel4 found the repair on each
     global route not to repeat even so, ``runs/rel4_100cd10.rst``); r4's detailed route peaked at
     25.1 GB.
  #. ``make eco``: three ECO sessions at ``ECO_THREADS`` 8, the
     incremental ECO route at ``ECO_ROUTE_THREADS`` 12
     (``ECO_ROUTE_FULL`` 0; about 26 GB, 42 min in r9e), then the
     Vt-swap ECO (8 threads; rel2's flow of abc8cf1: two sessions, 10
     min; from 100cd10 four sessions, one corner each, not yet timed on a
     routed database; the func session slows a capture leaf buffer by a
     Vt step where no data cell is left to swap, ``doc/closure.rst``).
  #. ``make finish``: final database, DEF, netlist, SPEF and GDS of the
     Vt-swap ECO's database (the default from a0cac8d).
     ``FINAL_SOURCE_ODB=build/route/okabena_flr.odb`` takes the routed
     database without the ECO (runs r8, r9).
  #. ``make views views-check``: one thread and one session at a time
     (``.NOTPARALLEL``). A corner takes about 5 min and 2.6 GB; the LEF
     takes 26 s (handoff_views2).
  #. ``make pll-views``, then ``make signoff`` (the whole ``signoff run``,
     then ``make own-checks``) at ``SIGNOFF_JOBS`` 8. signoff5 ran at
     ``-j 14``.

* Steps 1 to 3 rerun when their inputs' content changes; later rules go
  by file dates. To write views of an existing final database without
  rerunning stages, pin it: ``make -o build/final/okabena_flr.odb -o
  build/final/okabena_flr.spef -o build/final/okabena_flr.v -o
  build/final/okabena_flr.gds views`` (as in handoff_views2).
  ``VIEWS_BUILD`` and ``VIEWS_FINAL`` send the views to another folder.
