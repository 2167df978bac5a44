Clock trees and scan chains
===========================

okabena_flr has two clock trees. The core tree carries ``core_clk`` from
``u_pll/CLKOUT`` through the core clock mux (``u_clkrst.u_core_mux``) to
about 19,900 core flops, 49 clock gates, the 18 SRAMs (26 clock pins) and
the two export ports. The
ring tree carries ``ring_clk`` from its port through the ring mux to the
ring node. In shift mode both muxes select ``test_clk``, so both trees shift
the 16 scan chains. ``flow/scan.tcl`` inserts the chains on the placed
database, ``flow/cts.tcl`` builds the trees and repairs timing, and
``scripts/clock_report.tcl`` measures the core tree against the
specification's bounds (Okabena-FLR requirements, Clocks and modes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - Insertion from ``u_pll/CLKOUT`` to every flop and SRAM clock pin
     - at most 350 ps
   * - Skew over the same sinks
     - at most 80 ps
   * - Latency of ``clk_out_w`` and ``clk_out_e`` from ``u_pll/CLKOUT``
     - 150 +/- 20 ps

Core tree
---------

Root
~~~~

The PLL sits at the south-west corner with a 10 um keep-out. The floorplan
fixes the core mux just north-east of the keep-out (51.3, 50.6 um), and
``flow/cts.tcl`` leaves a fixed mux in place. An unfixed mux would be placed
11 um outside the PLL, level with ``u_pll/CLKOUT`` on the PLL edge nearest to
that pin. The mux is on every core clock path and is made SLVT.

Trunk
~~~~~

A BUFx24 (SLVT) beside the mux drives the trunk towards the centre of the
core sinks' bounding box, with a repeater every 200 um at most. In the
current floorplan the centre is at (98.1, 145.9) um, 142 um from the mux,
so the trunk is that one buffer and its wire. The tree builder then places its own root buffer at the
centre. The trunk buffers are held FIRM while the tree is built: the
builder otherwise moves the driver of its root net to the centre, and the
mux then drives the whole trunk wire (one extra stage, about 30 ps at SS).

Tree
~~~~

The tree below the trunk is OpenROAD's H-tree (``clock_tree_synthesis``
with ``-clk_nets``), built with BUFx16f SLVT buffers and sink clusters of
30. On a development database, BUFx12 made the tree 30 ps slower at SS
and BUFx24 60 ps.
Every net of the tree that drives registers is listed in ``-clk_nets``, so
that the trunk is not buffered again and nets behind clock gates get trees
of their own.

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``),
19 ohm/um, where the platform's clock default is 51 ohm/um. The estimate
holds only if the router keeps clock nets on M5 and above. Nets above the
leaves get the non-default rule ``clock_trunk``, double spacing on M5 to M7.
Double width is not used, because the width tables of those layers allow
no 0.048 um or 0.064 um wire. The builder's own rule is switched off
(``-apply_ndr none``), because with it ``repair_timing`` stopped with
ODB-0445.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder puts macros on a tree of their own, which reaches them
about 150 ps before the flops. The SRAM clock pins are therefore taken off
the clock net before the tree is built. Afterwards each SRAM gets a feed
buffer next to its clock pins. The buffer is fed from a net on the path to
the nearest leaf buffer, the one whose arrival plus the buffer's own delay
comes nearest to the mean arrival at the flops. On a development database,
a fakeregfile hung directly on a leaf net (two pins, 50 fF) made that leaf
70 ps late at SS.

Clock gates
~~~~~~~~~~~

The 49 clock gates stay with the tree builder, which hangs them on its
macro tree. That tree reaches some of them early: in the run below, the
flops of 8 gates came 23 to 69 ps before the others. After the
tree, a gate whose flops arrive more than 20 ps before the mean gets buffers
ahead of its CLK pin, one for each 25 ps. On a development database, gates
hung on the register tree like the SRAMs loaded one net and came 60 ps
late, so that approach was dropped. In shift mode every
gate's test enable (``SE``, tied low by synthesis) is driven by ``scan_en``,
so that gated flops shift.

Exports
-------

``clk_out_w`` and ``clk_out_e`` are taken off the clock net with their port
buffers before the tree. Each then gets a chain of buffers from the core
mux to its port: the first beside the mux, the rest evenly spaced on the
straight line to the port buffer (BUFx12) next to the pin. The script tries
BUFx6f and BUFx12, in the tree's flavour and in SLVT, with 1 to 8 stages,
and keeps the chain whose latency at SS, without OCV derates, comes nearest
to 150 ps. The chain cells are then ``dont_touch``, so that timing repair
leaves the balance alone.

The export band is judged at SS, the corner at which the specification
gives its figures. The same chain is faster at TT and FF (by about a fifth
and a third on a development database), and so is a neighbour's 200 ps
tree, so the TT and FF figures are printed and not judged.

Ring tree
~~~~~~~~~

The ring tree is built by the tree builder from the ring mux with the same
buffers. The specification bounds no ring insertion or skew, and the ring
runs at 4 ns.

Scan chains
-----------

Flops
~~~~~

Synthesis maps flops to DFFHQNx1 to x3 (DFFHQx4 is excluded, because it
has no scan twin). ``flow/scan.tcl`` creates each plain flop again as
SDFHx1 to x3 with the same name, place and nets, because ``scan_replace``
crashes on ASAP7 and ``swapMaster`` refuses a master with more pins. SDFH
has QN only, like DFFHQN, so the functional polarity is unchanged and each
scan stage inverts: a bit leaves a chain of length L inverted when L is odd.
The wider scan flops (1.35 um for 1.08 um at x1) are legalized by
``detailed_placement``. Flops with an asynchronous clear or preset
(DFFASRHQN: the reset synchronizers, the cleared lock synchronizers and
the PLL control flops on ``ref_clk``) have no scan twin and stay out of the
chains.

Synchronizers
~~~~~~~~~~~~~

A chain must not end on the first stage of a synchronizer, because that
stage would then feed the scan port as well as its second stage, and the
crossings check fails it. The script finds each plain flop whose D input
reaches, within three gates, a flop of the other domain, an asynchronous
port (``rst_n``) or a PLL output other than ``CLKOUT``, and whose output
reaches exactly one flop. That flop, the one it feeds, and a third stage
if there is one stay plain flops out of every chain. ``SCAN_EXCLUDE`` can
add others by name. The scan report lists them.

Domains and order
~~~~~~~~~~~~~~~~~

Each flop's domain is found by tracing its clock pin back through buffers,
clock gates and the muxes: ``u_pll/CLKOUT`` is the core domain,
``ring_clk`` the ring domain. The two trees are not balanced against each
other in shift mode, so no chain holds flops of both domains and no lockup
latch is needed. The script stops if a link would cross domains. The 16
chains are split between the domains to give the shortest longest chain.

Each domain's flops are cut into vertical stripes of equal count, one per
chain. A chain runs north through the stripe's west half and back south
through its east half, so it starts and ends near the south edge, where the
scan ports are. Each half is walked in bands 2 um high, east and west in
turn, so that each flop's successor is a near neighbour. A true
nearest-neighbour search is quadratic, minutes a chain at 1,300 flops. The
chains, west to east, take the ``scan_in`` ports in the order of their
pins.

Ports
~~~~~

``scan_in[k]`` feeds the chain's first SI through its port buffer.
``scan_out[k]`` is tied low in the RTL: the script finds the tie cell back
through the port's buffers, connects the last flop's QN in its place and
removes the tie once nothing else uses it. ``scan_en`` reaches every SE
pin and every clock gate's test enable, and ``repair_design`` builds its
buffer tree.

The chain list (chain, order, flop, domain) is written to
``build/scan/chains.tsv``. The tree stage stitches the chains again
(``flow/restitch.tcl``, ``CLOCK_RESTITCH=1``, from run r5): each chain
keeps its flops, its first and last flop and its ports; its order becomes a
nearest-neighbour walk that keeps links within one clock branch (one gate,
or trunk against strip) and within 10 ps of estimated arrival where it can.
The new list is ``build/cts/chains.tsv``, which ``scan_flush`` reads. On
r4's tree it brought the SI pins failing hold at FF on the global route,
before repair, from 3,826 to 262, and the links more than 20 ps apart from
1,511 to 106 (``runs/clock_r5.rst``).

Checks of our own
-----------------

``make scan_flush`` runs ``scripts/scan_flush`` on the netlist: Icarus with
the kit's cell models, in shift mode (``test_mode`` = 1, ``scan_en`` = 1,
``test_clk`` at 10 ns), shifts a pseudo-random stream through all 16 chains
and compares every bit at ``scan_out`` after the chain's length, inverted
for odd lengths. Flop outputs get 10 ps of delay in the run-time copies of
the models: with none, a flop behind a deeper branch of the tree samples its
neighbour's new value.

``make clock_report`` runs ``scripts/clock_report.tcl`` once per corner
(SS, TT, FF), one corner per session. It creates ``core_clk`` on
``u_pll/CLKOUT`` itself, holds ``test_mode`` at 0, takes the late arrival of
the rising edge at every flop clock pin and SRAM clock pin reached from
``u_pll/CLKOUT``, without OCV derates, and the arrival at both export ports
with their 6 fF. Parasitics are the placement estimate, or the SPEF given in
``CLOCK_REPORT_SPEF``. It prints one line per figure and ends with
``CLOCK PASS`` or ``CLOCK FAIL``. It fails when it finds no flop, no SRAM
clock pin or no tree.

``make clock_checks_fail`` must pass, and it passes only when both checks
fail on a bad input: a netlist whose first scan link is tied low, and a
database in which one payload SRAM's clock pin sits behind four HB4xp67
delay cells (``tests/cases/clock_sram_delay.tcl``).

Results
-------

Run of 2026-12-20 on the placed database of that day (118,528 cells,
21,545 flops, 49 clock gates): ``make build/cts/okabena_flr.odb`` with
``CLOCK_PLACED_ODB`` set to a copy of ``build/place/okabena_flr.odb``.

Scan insertion completed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Flops swapped to SDFH
     - 21,533
   * - Flops kept out (synchronizer stages, 6 two-flop synchronizers)
     - 12
   * - Flops with asynchronous clear, not scannable
     - 6 (reset synchronizers and core lock synchronizer)
   * - Chains
     - 14 core of 1,419 to 1,420 flops, 2 ring of 832 flops
   * - Scan-in to scan-out link length per chain (flop to flop)
     - 1,731 to 2,738 um
   * - Clock gates with ``SE`` on ``scan_en``
     - 49
   * - Cells added by ``repair_design`` (``scan_en`` tree, chain links)
     - 411 buffers, 10 resized, +0.5% area
   * - ``scripts/scan_flush`` on ``build/scan/okabena_flr.v``
     - SCAN FLUSH PASS, 16 chains, longest 1,420 (10.5 min)

The tree was built (trunk of one BUFx24, 142 um; 51 tree nets; 26 SRAM
clock pins on feed buffers; 8 gates delayed by 1 to 3 buffers). The exports
came to 151.8 ps (``clk_out_w``, 7 x BUFx6f SLVT) and 160.4 ps
(``clk_out_e``, 2 x BUFx6f SLVT) at SS in the script's own estimate. Timing
repair then started from a setup WNS of -2,236 ps with 25,943 violating
endpoints and was stopped after 35 minutes at -569 ps, so no
``build/cts/okabena_flr.odb`` exists from this run.

The clock report ran on the same tree, rebuilt without the exports and
before timing repair (``build/cts/tree_only/tree_only.odb``), placement
estimate:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Bound
   * - Insertion, max
     - 429.8
     - 356.7
     - 330.0
     - 350
   * - Insertion, min
     - 298.4
     - 242.7
     - 210.3
     -
   * - Insertion, mean
     - 341.4
     - 278.9
     - 247.4
     -
   * - SRAM clock pins
     - 313.7 to 415.5
     - 257.0 to 356.7
     - 228.2 to 330.0
     -
   * - Skew
     - 131.3
     - 114.0
     - 119.7
     - 80
   * - Verdict
     - CLOCK FAIL
     - CLOCK FAIL
     - CLOCK FAIL
     -

The latest sinks have two causes:

* Gated branches. The builder gives a gate with several hundred flops a
  tree whose fan-out level drives 84 fF (72 ps slew), so its leaves take
  80 ps. The latest flop (``u_dpath.u_tx.slot_data[1][46]``) is 430 ps at
  SS, of which 145 ps are below its gate.
* SRAM feeds. The feed chosen for ``u_dpath.u_tagtab.g_bank[3]`` is a net
  whose driver is far from the SRAM. The feed buffer then takes 147 ps at
  SS (long input wire, two pins and 50 fF at its output) where the choice
  assumed 38 ps.

Not run when this was written: the clock report on a routed database with
SPEF, the chain flush on a netlist after the tree, ``make
clock_checks_fail`` on this design (it ran and passed on a development
database), and sign-off. The clock report on the routed database with its
SPEF and the chain flush on the final netlist have run since (run final2,
README).

Run on the placement of record
------------------------------

The tree was built again on the placement of commit a59baa2 (run cts,
``runs/cts_a59baa2.rst``). At SS the insertion is 309.2 to 410.5 ps over
19,836 flops and 26 SRAM clock pins (bound 350 ps), the skew 101.3 ps (bound
80 ps), and the exports 155.6 ps (``clk_out_w``) and 160.8 ps
(``clk_out_e``), inside 150 +/- 20 ps. The stage now removes clock gates
whose enable synthesis tied high (two on this netlist), since OpenSTA
passes no edge through them. Timing repair after the tree is the stage
``repair`` (``flow/repair.tcl``, ``doc/closure.rst``).

Two more trees on the same scan database (``runs/cts_trials_a59baa2.rst``):
stronger SLVT gates with level balancing and gate moves (skew 114.3 ps),
and three buffer sizes with smaller clusters and ``-repair_clock_nets``
(skew 89.4 ps, insertion up to 401.6 ps). Neither met the bounds, and the
committed tree is the first. In all three the spread comes from leaf wires
of 50 to 80 um (one leaf stage 110 ps at SS), not from buffer sizes; a leaf
level with smaller clusters placed at their sinks is the next change.

Folded tree: strips and big gates
---------------------------------

``flow/cts.tcl`` now builds trial t11 of ``runs/cts_trials2_a59baa2.rst``
(``runs/cts_fold.rst``): the registers of the north-east strip (three taps)
and of the channel between the payload columns (one tap) hang on BUFx24
chains of their own from the mux output, one buffer each 140 um at most;
clock gates with 100 loads or more become ICGx2 SLVT; a strip early
against the main tree's mean gets BUFx16f ahead of its chain.

.. list-table:: Core tree at SS (``scripts/clock_report.tcl``)
   :header-rows: 1

   * - Run, RTL
     - Parasitics
     - Insertion max (ps)
     - Skew (ps)
     - SRAM pins (ps)
     - ``clk_out_w`` / ``clk_out_e`` (ps)
   * - final3 (old tree), a59baa2
     - extracted SPEF
     - 409.3
     - 117.4
     - 308.5 to 391.9
     - 151.1 / 117.0
   * - cts_fold, a59baa2
     - placement estimate
     - 393.6
     - 89.4
     -
     -
   * - r3, 3990c25
     - placement estimate
     - 388.0
     - 86.0
     - 325.2 to 364.5
     - 150.7 / 168.6
   * - r4, 655d093
     - placement estimate
     - 370.5
     - 63.2
     - 319.5 to 368.0
     - 150.7 / 168.6

* Bounds: insertion 350 ps, skew 80 ps, exports 150 +/- 20 ps. r4 meets
  skew and the export band on placement parasitics and misses insertion
  by 20.5 ps (latest sink ``u_dpath.u_cplbuf.stage_data[9]``).
* In final3 ``clk_out_e`` came 51.6 ps below its placement estimate on the
  extracted SPEF (168.6 against 117.0 ps): the export chain is chosen on
  placement parasitics and is not checked again after routing.
* On run r3's first global route the register tree has eight BUFx16f
  levels below the trunk; the first, ``clkbuf_regs_1_``, takes 76 ps
  behind a long input wire (probe in ``runs/r3_3990c25.rst``).

Gate chains (``flow/cts_chains.tcl``, the default)
--------------------------------------------------

* ``CLOCK_TREE_SCRIPT`` in ``flow/clock.mk``; the default from ba1a2ce,
  after run r7c took the t8 tree through repair and both global routes
  (``runs/r7_87411f5.rst``, ``runs/r8_87411f5.rst``). ``flow/cts.tcl``
  stays selectable. Trials t1 to t6 in ``runs/cts_trials3_r6.rst`` (run
  r6's scan database).
* Cause it addresses (run r6, placement estimate): the big clock gates hang
  at leaves of the builder's tree (about 246 ps) and their own trees add
  four BUFx16f levels (to 424.5 ps); a dead buffer left by the export step
  split the tap and put ``clkbuf_regs_1_`` (about 27 ps) ahead of every
  ungated flop and SRAM.
* Changes: dead buffers on the core clock removed before the tree; gates
  of 100 flops or more cut by region into parts of at most 80 flops (ICGx2
  SLVT, same enable and test enable; flops do not move); every gate taken
  off the tap and fed by chains of its own by region and distance (BUFx16f
  every 90 um, INVx8 pairs beyond 200 um); a two-pass gate balance with
  delay buffers; SRAM feeds chosen in two passes; the row between the
  column macros joins the MID strip.
* Result at SS (trial t6): 349.3 ps insertion, 43.0 ps skew on the
  placement estimate (pass); 429.5 / 138.4 ps on its global route (miss):
  1,202 sinks over 350 ps (r6's tree: 16,135), all on the main register
  tree and its SRAM feeds, 1,067 of them in the west strip.
* Trials t7 and t8 (in ``flow/cts_chains.tcl`` from this landing): the
  west strip on taps of its own in thirds, fed with the NE3 gate chains
  from a buffer of their own on the mux output; after the tree, the trunk
  buffer's input moves onto the gate root's net so that the mux keeps four
  loads. t8 at SS: 350.3 / 63.2 ps on the placement estimate, 356.6 / 66.5
  ps on its global route (25 sinks over 350 ps: a tag register file's two
  clock pins behind one feed buffer, and NE3 strip flops to 352.4 ps);
  exports 156.9 / 158.4 ps. Scan links more than 20 ps apart on the global
  route: 43, largest 46.6 ps.
* Costs read in the trials: each part gate loads its enable net (an OR3x1
  into 10 part gates, 53.4 fF); gated branches share only the mux with the
  register tree, so OCV derates act on up to 14 more cells between gated
  and ungated flops (not measured).
