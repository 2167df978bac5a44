Timing constraints
==================

okabena_flr is timed in two modes, each with its own SDC:
``constraints/func.sdc`` for the functional mode and
``constraints/shift.sdc`` for scan shift. Both are written in ps and fF,
the units of the ASAP7 libraries. The flow reads ``func.sdc`` at every stage.
Sign-off reads both, once per mode and corner. This note derives every number
in them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Mode
     - Origin of the figure
   * - ``core_clk``
     - pin ``u_pll/CLKOUT``
     - 1000
     - func
     - 10 x the 100 MHz PCIe reference
   * - ``ring_clk``
     - port ``ring_clk``
     - 4000
     - func
     - 250 MHz register ring
   * - ``ref_clk``
     - port ``ref_clk``
     - 10000
     - func, shift
     - 100 MHz reference, feeds the PLL and its control flops
   * - ``test_clk``
     - port ``test_clk``
     - 10000
     - shift
     - 100 MHz scan shift
   * - ``clk_out_w``, ``clk_out_e``
     - ports ``clk_out_w``, ``clk_out_e``
     - as master
     - func, shift
     - forwarded ``core_clk`` (func) or ``test_clk`` (shift)

``core_clk`` is created on the PLL output pin, so the tree is timed from the
PLL, as the insertion limit of 350 ps counts (Okabena-FLR requirements, Clocks
and modes). The forwarded clocks are created only once ``::clock_tree_built``
is 1. Before the tree they carry no latency worth judging, and a generated
clock on a clock net can stop the tree builder. Their latency from
``u_pll/CLKOUT``, 150 +/- 20 ps, is measured on the layout by the project's
clock report, not by the SDC.

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps,
the requirements' figures.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Trees
   * - func
     - 0
     - 0 at sign-off, free in the flow
     - PLL and ``ring_clk``
   * - shift
     - 1
     - 1
     - both on ``test_clk``

The flow leaves ``scan_en`` free in ``func.sdc``, so placement and clock-tree
repair also see the scan paths (flop output to the next scan input) and fix
their hold. Sign-off sets ``SIGNOFF_MODE``, and the SDC then holds
``scan_en`` at 0.

Derates
-------

* Cell and net delays: 0.95 early, 1.05 late. This is the 5% OCV that
  sign-off asks for.
* The three SRAM kinds have a typical view only, so their cell delays get
  0.90 early and 1.10 late at every corner. The PLL gets the same derate.
  Figures that rest on the SRAMs' typical view are estimates.

Port budgets
------------

* West (``pcie_*``, ``iso_*``) and east (``qe_*``) budgets count from the
  neighbour's register clock: the export's latency at ``clk_out_w`` or
  ``clk_out_e`` plus the neighbour's tree, 200 ps (Okabena-FLR
  requirements, Clocks).
* Sign-off's port check reads each budget against the block's own mean
  register arrival, so ``constraints/func.sdc`` states every budget there
  (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``: the clock alone
  before the tree, the reference register after it) and moves it by
  offset = export latency + neighbour's tree - mean arrival, read at each
  loaded corner: input maximum = budget + offset, output minimum = -offset. Input
  minimum 0 and output maximum = budget are stricter than the neighbour's
  count while the offset is positive, so both counts are met.
* With several corners loaded (the flow's SS and FF), input maxima take the
  offset of the corner with the latest mean (setup binds at SS) and output
  minima that of the corner with the earliest mean (hold binds at FF).
  Sign-off loads one corner a session, so there each offset is its corner's
  own, at every corner.
* The export latency is read at the pin that drives the export port: the
  port carries only its generated clock, whose latency mixes corners when
  several are loaded.
* Before the tree the offsets are planned: 60 ps west, 45 ps east (rel2
  final at SS: 350.8 and 337.0 ps against a mean of 292.4 ps).
* The neighbour's tree is 200 ps at SS. The requirements give it in the
  same sentence as the export latency (150 +/- 20 ps), which is judged at
  SS (``doc/handoff.rst``, Clocks), so both are SS figures. It
  scales with the library as the block's own tree does: 160 ps at TT
  (0.80 x) and 140 ps at FF (0.70 x). The factors are rel2's signed-off
  mean register arrivals, 292.4 / 232.2 / 201.8 ps at SS / TT / FF (0.794,
  0.690), rounded up. The corner's role comes from sign-off's
  ``SIGNOFF_ROLE`` (one corner a session) or the flow's corner names ``ss``
  and ``ff``; a corner of unknown role takes the full 200 ps, the stricter
  count for setup and hold alike.
* Why not 200 ps at FF: taken at FF, the east output minimum was -102.5 ps
  on run rel5's tree (-79.3 ps west), and the hold repair at FF put about
  150 ps (at SS) of hold buffers on ``qe_rx_data``, which then missed setup
  at SS by 78.6 ps (rel5 repair). A neighbour's tree of 200 ps at FF would be
  290 ps at SS, 90 ps beyond the requirements' figure.
* No neighbour's tree was measured; ``doc/integration.rst`` states the
  figures that each neighbour's tree must meet.
* Ring and test budgets count from the mean clock arrival at the block's
  registers behind the port.
* Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Load (fF)
     - Origin
   * - ``pcie_*``
     - ``core_clk``
     - 400
     - 4
     - West, PCIe controller, abutted
   * - ``qe_*``
     - ``core_clk``
     - 500
     - 10
     - East, queue engines across a channel
   * - ``iso_*``
     - ``core_clk``
     - 450
     - 6
     - West, isolation events and status
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1600
     - 8
     - North, register ring, 1.6 ns of 4.0 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 300
     - 6
     - 30% of the 1000 ps core period
   * - every data port in shift
     - ``test_clk``
     - 3000
     - 6
     - 30% of the 10000 ps test period

The test ports are timed against ``core_clk`` in the functional mode because
``test_clk`` does not exist there. The clock ports and ``rst_n`` have no
input delay.

Asynchronous inputs and crossings
---------------------------------

``core_clk``, ``ring_clk`` and ``ref_clk`` are asynchronous. We give each
path between them, and ``rst_n``, a ``set_max_delay -ignore_clock_latency``
and a ``set_false_path -hold``. We use no ``set_clock_groups``: a clock group
removes the paths between its clocks, the maximum delays with them, and
sign-off requires a bound on every crossing. On a scratch netlist, OpenSTA
reported no path from the configuration request register to its core-domain
synchronizer once the groups were set.

The PLL's digital pins are in the ``ref_clk`` domain: ``LOCK`` leaves on a
``REFCLK`` edge, and ``RST`` and ``FBDIV`` have setup and hold to ``REFCLK``.
``RST`` and ``FBDIV`` leave ``ref_clk`` flops in ``u_clkrst``, so they are
``ref_clk`` paths with the views' setup and hold. The lock crossing and
``PLL_CTRL`` into those flops are paths between clocks like the others.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Bound func (ps)
     - Bound shift (ps)
   * - ``rst_n``
     - reset synchronizers
     - asynchronous assertion; release retimed by two flops
     - 1000
     - 7000
   * - ``ref_clk``
     - ``core_clk``
     - PLL lock to its synchronizer and to the core reset clear
     - 1000
     - 7000 (to ``test_clk``)
   * - ``ref_clk``
     - ``ring_clk``
     - PLL lock to its synchronizer (``STATUS.PLL_LOCK``)
     - 1000
     - 7000 (to ``test_clk``)
   * - ``ring_clk``
     - ``ref_clk``
     - ``PLL_CTRL`` reset bit to its two-flop synchronizer, divider to the
       register loaded only while the synchronized reset is 1
     - 1000
     - 7000 (from ``test_clk``)
   * - ``ring_clk``
     - ``core_clk``
     - configuration request and held data
     - 1000
     - same clock
   * - ``core_clk``
     - ``ring_clk``
     - acknowledge, status request and held data
     - 1000
     - same clock

In the functional mode the bound is one core period, the shortest period on
either side of any crossing. Held data is then stable at the far side before
the request has passed its two-flop synchronizer. In scan shift the bound is
7000 ps, the 70% of the ``test_clk`` period that the 30% port budget leaves
inside the block. No hold check applies to any of these paths, since each
ends on a synchronizer, on data that is held until a synchronized
acknowledge returns, or on the PLL divider register, whose input is stable
for one ``ref_clk`` period before its last load.

PLL views
---------

``scripts/flr_pll_views.tcl`` writes ``views/flr_pll.lef`` and the Liberty
views ``views/flr_pll_ss.lib``, ``_tt.lib`` and ``_ff.lib``. The Liberty
corners take the ASAP7 libraries' conditions (0.63 V and 100 C, 0.70 V and
25 C, 0.77 V and 0 C) and units (ps, fF).

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge, layer
     - Timing (SS)
   * - ``REFCLK``
     - in
     - north, M5
     - clock pin, 1.2 fF
   * - ``RST``, ``FBDIV[5:0]``
     - in
     - north, M5
     - setup 40 ps, hold 15 ps to ``REFCLK``, 0.6 fF
   * - ``CLKOUT``
     - out
     - east, M4
     - no arc: ``core_clk`` is created here
   * - ``LOCK``
     - out
     - east, M4
     - 90 ps + 3 ps/fF after ``REFCLK``
   * - ``VDDA``, ``VSSA``
     - inout
     - four M6 stripes each
     - 

The macro is 40 x 40 um (area 1600 um2). Signal pins sit on the kit's track
grid on the edges that face the core. The obstructions cover the whole
outline on M1 to M5 and M6 outside the supply stripes. M7 carries no
obstruction, because the VDDA and VSSA straps cross the PLL there on their
way down. Signal routing over the PLL is stopped by the floorplan's routing
blockage on M1 to M7. The PLL's 2 mW is given to the IR analysis as
``macro_mw`` in the limits, not as Liberty leakage.

What was run
------------

* ``sta`` with the SS libraries (LVT, RVT, SLVT), the SRAM views and the PLL
  view read both SDCs, before and after the tree, on a scratch netlist and
  on the synthesized netlist. Every name matched an object.
* ``signoff run --early`` on the synthesized netlist passed ``sdc``,
  ``constrained`` and ``exceptions`` in both modes. Its one note is that
  ``rst_n`` is timed by ``set_max_delay`` alone.
* ``signoff run --only crossings`` on a database of the synthesized netlist
  (before scan) passed all 11 items with the entries of
  ``signoff/okabena_flr.toml``.
* At synthesis, with ideal clocks and no wires, the SS corner gave a setup
  WNS of -228 ps (TNS -7.8 ns, tag SRAM read to the free-tag count) and a
  hold WNS of -15 ps. Slack on a layout has not been judged yet.
