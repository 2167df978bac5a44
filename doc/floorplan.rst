Okabena-FLR floorplan and placement
===================================

``okabena_flr`` is placed flat in ASAP7 with its 18 SRAMs and the PLL
``u_pll``. Every stage after synthesis is our own OpenROAD Tcl, run by
``flow/physical.mk``: the floorplan stage (outline, PLL and keep-out, macros,
rows, clock mux, pins, power grid) and the placement stage (taps, port
buffers, global placement, repair, detailed placement). Each stage reads the
previous stage's database and writes ``build/<stage>/okabena_flr.odb`` with
its log and reports. A stage reruns when the content of its inputs changes,
not their dates.

Outline
-------

* Fixed from RTL 655d093 on (issue 11): core 192.564 x 288.900 um, die
  196.884 x 293.220 um = 57,731 um2, the outline of the frozen RTL by the
  52% rule below (locked goal ``die_area_um2`` <= 57,731). The floorplan
  stage takes it as an input and reports each run's utilization in it
  (``outline.rpt``): run r5 (RTL 7e17709), 52.13%.
* Until then the script summed the areas of the synthesized netlist by
  query and set the core from the 52% rule of the Okabena-FLR requirements
  (Floorplan and budgets):

* core area = (standard-cell area + macro area) / 0.52;
* core height = 1.5 x core width, both rounded to the site (0.054 um) and
  the row (0.270 um);
* die = core plus a 2.16 um margin on every side for the pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First estimate
     - Synthesized netlist
   * - Standard-cell area (um2)
     - 8,830
     - 13,865.5
   * - Macro area, LEF footprints (um2)
     - 14,884.0
     - 14,884.0
   * - Core area (um2)
     - 45,050
     - 55,252.9
   * - Core (um)
     - 174 x 261
     - 191.970 x 287.820
   * - Die (um)
     -
     - 196.290 x 292.140
   * - Utilization at the floorplan
     - 51.6%
     - 52.03%

The netlist of that run had 105,617 cells (94,155 logic cells), so the
outline is 10% wider and taller than the first estimate of the
Okabena-FLR architecture (Floorplan).

PLL and keep-out
----------------

* ``u_pll`` is placed FIRM at the die's southwest corner, (0,0)-(40,40).
  The core starts at (2.16, 2.16), so the PLL overlaps the core corner by
  the margin.
* A hard placement blockage covers (0,0)-(50,50), and the rows in it are
  cut back to its edge, so no cell lies within 10 um of the PLL.
* Routing blockages over the PLL on M1 to M7 stop signal routing. They
  admit supply wires, so that the VDDA and VSSA straps reach the PLL's M6
  pins. M8 and M9 carry no signal routing anywhere.
* The core clock mux is the cell on ``u_pll/CLKOUT``'s fanout (found by
  query, ``u_clkrst.u_core_mux``). It is placed FIRM at (51.08, 50.54),
  just northeast of the keep-out.

Macros
------

Macros are found by master name and placed with ``place_macro``, which
puts their pins on the M4 tracks. Rows are cut 2 um around every macro.
A gap between a macro and the core edge or another macro is either closed
(0.054 um, the room kept for the track snap) or at least 14 um of rows,
so that every row gets its taps.

.. list-table::
   :header-rows: 1

   * - Macros
     - Placement
     - Span (um)
   * - Payload buffer, 8 x ``fakeram_256x128``
     - 4 columns x 2 rows, top at the core's north edge. Group 0 in the
       lower row, group 1 in the upper. Columns R0, MY, middle channel,
       R0, MY, so the pin faces look into the west, middle and east
       channels. A 10.8 um cross channel between the two rows (from run
       r5).
     - x 56.9 to 144.0, y 111.1 to 290.0 (r5)
   * - Tag table, 8 x ``fakeregfile_64x64``
     - Two stacks of 4 in the west strip, top at the north edge, R0 (pins
       west) and MY (pins east); a 10.8 um cross channel between the second
       and third levels (from run r5)
     - x 20.2 to 36.9, y 167.0 to 289.9 (r5)
   * - Host request table, 2 x ``fakeram7_64x28``
     - Stacked, R0, in the south band west of centre
     - x 66.0 to 80.6, y 56.1 to 68.2

The placement follows the data flow of the Okabena-FLR architecture
(Floorplan). Completions come in on the west edge, pass the input stage
and decode in the west strip, look up the tag table there and write the
payload array through the west and middle channels. The drain reads the
array from the middle and east channels and leaves on ``qe_rx`` from the
east strip (50 um wide). Requests from the queue engines cross the south
band (120 um high) from east to west under the array, past the host
request table, to ``pcie_tx``. The channels are 20 um (west, between the
tag stacks and column 1, and middle) and 50 um (east strip). The tag
stacks stand 18 um from the core's west edge, which leaves 16 um rows
beside them for the port buffers of the ``pcie_rx`` pins there.

* Cross channels (run r5 on): the macros block M1 to M4, so a net with
  pins on both sides of a payload column or tag stack crossed it on M6 or
  went round its south end. In run r4, 544 of the 548 nets of 20 um or
  more that routed over twice their placement estimate crossed a column,
  and the worst setup path at SS had two of them (150.6 um half-perimeter
  routed 344.1 um; 45.9 um routed 263.7 um; ``runs/correlation_r4.rst``).
  A 10.8 um channel halfway down each column and stack (40 rows, 6.8 um of
  them placeable inside the 2 um row halos) gives M2 and M4 a way across
  at mid-height. The host SRAMs keep their r4 place.

Pins
----

Pins are placed by ``flow/pins.tcl`` in a fixed order, bits ascending,
spread evenly along their span and alternating between the edge's two
layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Order
     - Pins
     - Span
   * - West
     - M4, M6
     - ``ref_clk``, ``clk_out_w``, ``rst_n``, ``iso_*``, ``pcie_tx_*``,
       ``pcie_rx_*``, south to north
     - 1,322
     - y 52.0 to 290.06 (none beside the PLL)
   * - East
     - M4, M6
     - ``clk_out_e``, ``qe_tx_*``, ``qe_frz_*``, ``qe_rx_*``, south to
       north
     - 1,367
     - y 3.2 to 290.06
   * - North
     - M5, M7
     - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, west to east
     - 103
     - x 148.0 to 193.72, beside the array
   * - South
     - M5, M7
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in*``,
       ``scan_out*``, west to east
     - 35
     - x 52.0 to 193.72

``flow/pin_order.tcl`` writes the hand-off pin orders of both neighbours
(PCIe controller, queue engines) from the database to
``build/floorplan/okabena_flr.pin_order.txt``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD and VSS
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 10.8
   * - M7
     - mesh
     - 0.544
     - 10.8
   * - M8, M9
     - mesh
     - 2.0
     - 6.0

* M6 is the only horizontal signal layer over the SRAMs, so its straps are
  kept to one pair each 10.8 um.
* The M6 to M7 connects use a cut pitch of 0.078 um and the M8 to M9
  connects 0.114 um, because the default via arrays break the cut spacing
  rules.
* The SRAMs' M4 supply bars are reached by M5 straps of a macro grid
  over each SRAM: 0.12 um at 2.16 um over the ``fakeram_256x128``; over the
  ``fakeregfile_64x64`` (grid ``sram_tag``) and the ``fakeram7_64x28``
  (grid ``sram_hrt``) 0.216 um M5 straps and M6 straps of their own
  (3.0 um and 1.5 um pitch), joined to the core's M7.
* M8 and M9 straps are 2.0 um wide at 6.0 um (were 1.6 at 8.0 um).
* Why (``runs/ir_grid_trials.rst``, own estimate ``scripts/ir_estimate.tcl``
  on the final database of run final2 with the grid rebuilt): sign-off read
  36.5 mV VDD at the ``u_hrt`` RAMs and 30.8 mV VSS at the tag-table
  register files (bound 21 mV, 3%); the new grid estimates 16.71 mV and
  13.50 mV. Cost: 0.19, 0.20 and 0.11 points more of the M5, M6 and M7
  tracks over the core. In the flow from commit deb43ee; run r4 and sign-off
  run signoff5 were built on it.
* ``flow/supply_patch.tcl`` (routing stage) extended the ``u_hrt`` RAMs'
  M5 VDD straps to an M6 VDD strap on the grid of a59baa2; with grid
  ``sram_hrt`` it finds every strap joined and adds nothing.
* The core grid is cut out on every layer over the PLL and its keep-out
  (0,0)-(50,50).
* VDDA and VSSA: ``u_pll``'s pins are connected to nets VDDA and VSSA by
  global connect. Their own grid lies over the PLL only: M7 straps
  (0.544 um, pairs at 4 um) on the PLL's M6 pin bars, M8 and M9
  (1.6 um, pairs at 8 um) under the two bumps. It stays 10 um away from
  the core grid.
* M8 and M9 get the extraction rules' sheet resistance (8.4 and 8.9
  mohm/sq), which the kit leaves at zero.

Bump map and IR budget
~~~~~~~~~~~~~~~~~~~~~~

``flow/bumps.tcl`` derives the bump pitch and writes the feed points to
``signoff/okabena_flr.power.toml`` (generated, committed), so that
sign-off feeds each grid where its bumps are.

* Power for IR: the specification's macro powers on VDD (8 x 5 + 8 x 2 +
  2 x 1 = 58 mW) and, as an estimate until the workload is measured,
  1.0 uW a standard cell at 1 GHz (105.6 mW for 105,617 cells). That is
  2.85 W/mm2 over the die.
* Reference figure for ASAP7 M9 straps: 1.3% static drop at 1.6 W/mm2 with
  each rail's bumps 50 um apart, fed at points on the straps under a 16 um
  pad. Drop scales with power density and with the square of the pitch,
  and the block's local drop of 0.2% comes on top.
* The script takes the widest pitch that keeps the estimate at or under
  2.0%, which leaves one point of the 3% limit to the power estimate:
  40 um, 1.68% estimated.
* VDD and VSS each sit on a 40 um square grid, VSS offset by 20 um in x
  and y. A pad lies wholly on the die and off the PLL keep-out: 31 VDD and
  34 VSS bumps. Each bump feeds every M9 strap of its net under its pad at
  three points (the pad centre and 6 um either side).
* VDDA and VSSA: one bump each over the PLL at (10, 20) and (30, 20).
  VDDA's IR limit is 2% at 2 mW.

Placement
---------

``flow/place.tcl`` reads ``constraints/func.sdc`` with
``::clock_tree_built`` at 0 and stops on a name in the SDC that matches
nothing, on an unconstrained endpoint and on a supply pin left on no net.
The two clock export ports are the only endpoints let through: their
generated clocks are created once the tree is built.

* Taps: ``TAPCELL_ASAP7_75t_R`` every 25 um in each row, within the kit's
  30 um rule.
* Global placement runs at a target density of 0.60 and is neither
  timing- nor routability-driven. The timing-driven mode repairs the design
  at each net reweighting: on this netlist its first of two passes ran over
  20 minutes, where plain placement and ``repair_design`` took 3.
  Routability-driven mode runs a global route at each of its iterations,
  which took most of half an hour on a 4,400-cell trial with all 2,800
  ports. Congestion is judged by a global route estimate after placement.
* Port buffers: ``buffer_ports`` puts a ``BUFx4_ASAP7_75t_R`` on every
  input and output; inputs under case analysis (``test_mode``) get theirs
  by ``insert_buffer``. Each port buffer is then moved next to its pin.
* ``repair_design``, detailed placement, ``repair_timing -setup`` at the
  SS corner, detailed placement, mirroring, ``check_placement``.
  ``repair_timing`` works on the worst endpoint for at most 50 passes: a
  full TNS repair of the 5,600 failing endpoints ran past 10 minutes
  without finishing its first pass.

Results
-------

Figures from ``build/place/place.rpt`` of the run below. Timing is at
the SS corner in ``func`` with ideal clocks, placement parasitics and the
SRAMs' typical views (derated 10%), so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Utilization, floorplan (netlist cells and macros over the core)
     - 52.03%
     - 52% within a point
   * - Utilization, placed (cells, taps, buffers and macros)
     - 53.75%
     -
   * - Standard cells, placed
     - 119,625 (7,476 taps, 17,994 buffers and ties)
     - planned about 108,000 in synthesis at ``NUM_VF`` = 32 (first plan 48,000)
   * - SLVT share
     - 7.82% of all standard cells (8.34% without taps)
     - at most 28%
   * - WNS, TNS (setup, core_clk)
     - -0.807 ns, -1,223.3 ns
     - 0
   * - Global route estimate, usage
     - 30.3% (M6 27.1%, M4 21.6%)
     -
   * - Global route estimate, overflow
     - 394 (M6 289, M4 105)
     - 0
   * - Wire length, global route
     - 1,371,552 um
     -

The ten worst setup paths start at the tag table's read data or its scan
registers and end in the completion lookup and the free-tag count
(instances under ``u_dpath``):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - -0.807
     - ``u_tagtab.g_bank[3].u_bank.u_macro/rdata_out[1]``
     - ``u_rx.completion_valid``
   * - -0.735
     - ``u_tagtab.g_bank[3].u_bank.u_macro/rdata_out[1]``
     - ``u_rx.count_cpl_dropped``
   * - -0.691
     - ``u_tagtab.scan_read_row[0][2]``
     - ``u_tagtab.tags_free_enough``
   * - -0.671 to -0.601
     - ``u_tagtab.scan_read_row[0][2]``
     - ``u_tagtab.free_tags[9:4]`` (six paths)
   * - -0.579
     - ``u_rx.s1_header[29]``
     - ``u_fdec.hit[0]``

These are paths of the logic, not of the floorplan: on the synthesized
netlist with no wires the same tag-table paths already miss by 0.228 ns.
The completion lookup (tag bank read, bank mux and frozen check) is the
5-cycle path named among the known risks of the requirements. The
overflow sits on M6 and M4 where the 640-bit paths cross over and beside
the payload array.

What was run
------------

* ``make -f flow/physical.mk floorplan place`` on the synthesized netlist
  ``build/synth/okabena_flr.v`` (105,617 cells), ``views/flr_pll.lef``,
  ``views/flr_pll_ss.lib`` and ``constraints/func.sdc``, on 4 threads.
  The floorplan took under a minute, placement 14 minutes.
* ``make -f flow/physical.mk check-floorplan``: ``scripts/check_floorplan.tcl``
  passes on the placed database. ``make -f flow/physical.mk
  check-floorplan-selftest`` moves ``u_pll`` 20 um north in a copy of the
  database, and the check fails on it with ``u_pll occupies 0.0 20.0 40.0
  60.0, not (0,0)-(40,40)``, as it must.
* ``flow/bumps.tcl`` wrote ``signoff/okabena_flr.power.toml``.
  ``signoff validate`` reads it together with the limits without error.
* Timing is the SS corner in ``func`` with ideal clocks and placement
  parasitics. Hold was not repaired: it waits for the clock tree.
* Not run: sign-off (``--early`` or any check), static IR analysis (the
  drop above is an estimate from the reference figure), CTS, scan, routing.
  The congestion figure is a global route estimate with 3 rip-up
  iterations, with the unbuffered clock nets left out.
* ``scan_en`` and ``scan_in[15:0]`` drive nothing before scan insertion,
  so they have no port buffer yet.
