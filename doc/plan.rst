Okabena-FLR plan
================

Okabena-FLR (``okabena_flr``) is the SR-IOV function isolation unit of the
400 Gb/s SmartNIC, with its core PLL. It is one flat block in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), about 108,000 cells at ``NUM_VF`` = 32 (the
first plan said 48,000; corrected in issue 11), 18 SRAMs and the PLL black
box ``u_pll``. It moves one 64-byte beat per cycle each way between the PCIe
Gen5 x16 controller (west) and the queue engines (east), tracks 512
outstanding device reads and 64 pending host reads, and isolates 68
functions (4 PFs, 64 VFs).

Ports, registers and every observable rule are in doc/interface.rst. This
plan gives the structure, the fixed latencies, the floorplan, the power plan
and the budgets that the implementation is held to.

Block summary
-------------

* Top ``okabena_flr``, parameter ``NUM_VF`` (64 planned, 32 to 128 accepted).
* SRAMs (kit macros, typical view only):

  .. list-table::
     :header-rows: 1

     * - Use
       - Macro
       - Count
       - Organization
     * - payload buffer
       - ``fakeram_256x128``
       - 8
       - 2 groups x 4 side by side, 512 lines of 64 bytes
     * - tag table
       - ``fakeregfile_64x64``
       - 8
       - bank = tag index[2:0], row = index[8:3], 1R1W
     * - host request table
       - ``fakeram7_64x28``
       - 2
       - 64 entries of 56 bits, both macros on one address

* PLL ``flr_pll`` (instance ``u_pll``): 40 x 40 um, views written by the
  project (LEF, Liberty at SS, TT and FF, behavioural model).
* Flops hold the state that is scanned every cycle: tag valid, ready and
  free-line bitmaps (512 each), host-table valid and function, the frozen
  vector and its two kill-point copies.

Units and data flow
-------------------

Hardest first.

#. ``cplbuf``, payload buffer. A completion writes its line at n+3 with
   priority on its group. In the same cycle the drain reads a queued line of
   the other group. When no queued line is in the other group, the arriving
   completion bypasses the array to the drain output. One beat in and one
   out every cycle.
#. ``tagtab``, tag table. An entry holds function (8 bits), queue (10),
   handle (10), byte count (7) and buffer line (9). Valid and ready live in
   flops. Link tag = 256 + index. Tags are issued in rotation over the
   banks, lines alternate groups.
#. ``iso``, isolation controller: event intake, frozen vector, error status
   and masks, freeze and release notices, scrub control, stale timer.
#. Walker (in the datapath): scrubs the tag table, the ready bitmap and the
   host table against the set of functions frozen at pass start.
#. ``rx``: input stage, classify, address decode, completion lookup, payload
   write, request path, east kill point, merge onto ``qe_rx``.
#. ``tx``: ``qe_tx`` intake, tag and line allocation, routing-ID stamping,
   UR completion merge, west kill point. tx reads no SRAM.
#. ``hrt``, host request table: walker first on the SRAM port, rx writes
   through a 2-entry write buffer.
#. ``fdec``: per-PF aperture decode and the routing-ID table (68 x 16 bits),
   rebuilt at each configuration load.
#. ``ring``: register ring node on ``ring_clk``.
#. ``clkrst``: clock muxes, PLL interface, lock and reset synchronizers.

Data flow:

* Host requests: ``pcie_rx`` west, decode, ``qe_rx`` east. Host reads take a
  host-table entry at n+2.
* Device reads: ``qe_tx`` east, tag and line, ``pcie_tx`` west.
  Completions: ``pcie_rx`` west, lookup, payload array, drain, ``qe_rx``
  east. Both 512-bit paths cross the full width past the array.

Ownership rules
~~~~~~~~~~~~~~~

These come from the design review and the protocol models (doc/model.rst).

* A completion is accepted when its tag is 256 to 767, its index is valid
  and not ready, its Requester ID equals the routing ID of the entry's
  function, that function is not frozen and the start-up window is over.
* Every free is a bitmap clear, so two frees of one index or line in a cycle
  are one free.
* The walker frees an index one cycle after it reads the entry, and only if
  the valid flop is still set, the index was not issued at the read edge or
  since, and the entry's function is in the pass set and still frozen.
* A queued drain candidate is rechecked against the current ready bit in
  every cycle it waits and is dropped when the bit is 0. Checking only in
  the cycle of use is allowed only with a cancel of the candidate when its
  index is issued again.
* A pass starts no earlier than 2 edges after the frozen bit it covers is
  set, so accepts checked before the freeze have written.
* A function is released only when its latest event has ``iso_done``,
  ``qe_frz_ack`` has been taken after its latest freeze notice, and the
  stale timer (``CPL_TIMEOUT`` x 64 cycles, restarted by every walker free
  of an index without its completion) has run out.

Pipelines and fixed latencies
-----------------------------

Edges are counted from the edge ``n`` that samples the header or event.

Completion write (bound 5 edges, planned 4):

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - n
     - header and beat in the input registers beside the west pins
   * - n+1
     - tag bank read address sampled; kind and tag range registered
   * - n+2
     - bank mux, routing ID compare, valid, ready and frozen checks, a
       completion to the index held in the accept stage dropped; accept
       registered
   * - n+3
     - payload write; ready bit set, or the bypass frees the tag and line
   * - n+4
     - ``qe_rx`` output register loaded (bypass)
   * - n+5
     - taken on ``qe_rx`` when ready with no backlog

* ``cpl_write_latency_cycles`` = 4 (n to n+3 inclusive), 1 in reserve.
* A request accepted at n reaches the merge at n+3 like a completion, and
  request beats go first there, so no completion passes an earlier posted
  write.

Isolation kill (bound 6 edges, planned 4):

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - n
     - event sampled at the west pins
   * - n+1
     - frozen bit set
   * - n+2
     - kill-point copies loaded beside both output stages; freeze notice on
       ``qe_frz``
   * - n+3
     - output stages withdraw or abort beats of the function; the last data
       beat of the function can be taken here
   * - n+4
     - no data beat of the function is taken

* ``iso_kill_latency_cycles`` = 4, 2 in reserve.
* A beat stalled by ``ready`` low is withdrawn or replaced by the abort beat
  at n+3 (doc/interface.rst, Kill points).

Scrub (bound 600 cycles):

* Tag scan: 8 banks in parallel, a row counter each, 64 rows. A bank is
  read in every cycle that the lookup and the drain prefetch leave its read
  port free.
* Worst bank in a pass: the lookup takes at most 64 + 250 / 8 = 96 slots
  (its outstanding tags plus one issue in eight), and the drain prefetch at
  most one slot in three (one entry a bank in the drain). The tag scan ends
  within 64 + 96 + 80 = 240 cycles, plus 2 cycles of read and free. With
  completions spread over the banks it takes about 64 cycles.
* Host scan: up to 64 entries of frozen functions, one a cycle, with the
  SRAM port first. Each UR completion takes one ``pcie_tx`` slot between
  TLPs, at most 3 beats of wait at a 4-beat TLP, so 64 + 3 + 5 = 72 cycles,
  overlapped with the tag scan.
* Pass budget: 250 cycles, worst 242. If the bench measures a longer pass,
  the drain prefetch gives way to the walker during a pass (tag scan then
  within 162 cycles).
* Worst event: arrives just after a pass started, waits for it (250), then
  its own pass (250), plus 2 edges to set the frozen bit and start: 502 of
  600 cycles.
* ``iso_lost_slots`` = 0: the scrub takes no ``qe_rx`` slot and only the UR
  completions' ``pcie_tx`` slots.

Clocks, modes and resets
------------------------

* ``core_clk``: 1.000 ns on ``u_pll/CLKOUT`` (10 x ``ref_clk``), root mux
  right outside the PLL keep-out selecting ``test_clk`` in test mode.
* ``ring_clk``: 4.000 ns port, own mux to ``test_clk``. ``ref_clk`` 10.000 ns
  feeds the PLL and its control flops. ``test_clk`` 10.000 ns.
* ``core_clk``, ``ring_clk`` and ``ref_clk`` are asynchronous. Crossings:
  two-flop synchronizers for lock and reset, request/acknowledge with held
  data for configuration and status.
* Uncertainty 30 ps setup, 8 ps hold. Derates 5% on cells and nets, 10% on
  the SRAMs.
* Insertion from ``u_pll/CLKOUT`` to every flop and SRAM clock pin at most
  350 ps, skew at most 80 ps, measured by scripts/clock_report.tcl. Trunk on
  upper layers from the root to the die centre, then an H-tree.
* Exports ``clk_out_w`` and ``clk_out_e`` at 150 +/- 20 ps after
  ``u_pll/CLKOUT``.
* Modes ``func`` and ``shift`` (doc/interface.rst, Modes). 16 scan chains on
  ``test_clk``.
* ``rst_n`` resets both domains through a synchronizer each. PLL lock low
  resets the core alone. After a core reset the configuration is reloaded
  and no tag is issued for one completion-timeout window
  (doc/interface.rst, Core domain start-up).

Floorplan, first cut
--------------------

Macro area from the kit Liberty:

.. list-table::
   :header-rows: 1

   * - Macro
     - Area (um2)
     - Count
     - Total (um2)
     - LEF footprint (um)
   * - ``fakeram_256x128``
     - 1375.941
     - 8
     - 11,007.5
     - 16.72 x 84.00
   * - ``fakeregfile_64x64``
     - 229.324
     - 8
     - 1,834.6
     - 8.36 x 28.00
   * - ``fakeram7_64x28``
     - 75.247
     - 2
     - 150.5
     - 14.63 x 6.00
   * - ``flr_pll``
     - 1600.000
     - 1
     - 1,600.0
     - 40.00 x 40.00
   * - all
     -
     - 19
     - 14,592.6
     -

* The LEF footprints add up to 14,884.0 um2, 2% more. The floorplan script
  uses the footprints.
* Standard cells, estimate: about 17,500 scan flops (``SDFHx1``, 0.3645 um2)
  for the pipeline registers of both 640-bit paths, the three 512-bit
  bitmaps, the routing-ID table and the configuration, and about 30,500
  gates at 0.08 um2 average. That is 8,830 um2, 0.184 um2 a cell.
* Core area = (8,830 + 14,593) / 0.52 = 45,050 um2. Height = 1.5 x width
  gives 173.3 x 259.9 um. First cut 174 x 261 um, 51.6% at the estimate.
  The floorplan script recomputes the outline from the synthesized netlist.
* PLL at the southwest corner (0,0)-(40,40). Keep-out to (50,50) for cells,
  routing blockage M1 to M7 over the PLL. Clock root just northeast of the
  keep-out.
* Payload array: 4 columns x 2 rows of ``fakeram_256x128``, rows = groups.
  Columns back to back in pairs, pins facing three channels (west, middle,
  east). Macros 4 x 16.72 = 66.9 um wide, 2 x 84.0 = 168.0 um tall; with
  three 12.7 um channels about 105 x 168 um, top near the north edge.
* West strip: input stages, decode and the tag table (two stacks of 4 x
  ``fakeregfile_64x64``, 112 um tall each). East strip: drain, merge and
  ``qe_rx``. South band (about 88 um under the array): TX path, host table
  SRAMs west of centre. Isolation controller centre-west. Ring node at the
  north beside the array.

Pins against tracks (M4 pitch 48 nm, 20.8 tracks/um; M6 pitch 64 nm,
15.6 tracks/um; M5 and M7 the same figures vertically):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Usable length (um)
     - Pins/um
     - Tracks/um
     - Use
   * - West (M4/M6, none beside the PLL)
     - 1,322
     - 211
     - 6.3
     - 36.4
     - 17%
   * - East (M4/M6)
     - 1,367
     - 261
     - 5.2
     - 36.4
     - 14%
   * - North (M5/M7)
     - 103
     - 174
     - 0.6
     - 36.4
     - 2%
   * - South (M5/M7, east of the keep-out)
     - 35
     - 124
     - 0.3
     - 36.4
     - 1%

* West: ``pcie_rx`` 645, ``pcie_tx`` 646, ``iso`` 28, ``ref_clk``,
  ``clk_out_w``, ``rst_n``. South to north: ``ref_clk`` just north of the
  keep-out, ``clk_out_w``, ``rst_n``, ``iso_*``, ``pcie_tx_*``,
  ``pcie_rx_*``.
* East: ``qe_rx`` 673, ``qe_tx`` 673, ``qe_frz`` 11, ``qe_frz_ack`` 9,
  ``clk_out_e`` at the south end.
* North: ``ring_clk``, ``ring_in`` 51, ``ring_out`` 51. South:
  ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in`` 16, ``scan_out`` 16.

Power plan
----------

* VDD and VSS at 0.7 V: M1/M2 rails, M5/M6 straps, mesh on M7 to M9, fed from
  a regular bump array. The bump pitch is derived by the bump script from
  the block's power density.
* VDDA and VSSA at 0.7 V: two bumps over the PLL, own straps down to its
  pins. The core grid is cut out over the PLL and its keep-out (50 x 50 um).
* Static IR budgets: 3% (21 mV) on VDD and on VSS, 2% (14 mV) on VDDA and
  VSSA. The block is flat, so its budget is the block's share; no level
  below it takes a part.
* Macro powers for IR: 5 mW per ``fakeram_256x128`` (40 mW), 2 mW per
  ``fakeregfile_64x64`` (16 mW), 1 mW per ``fakeram7_64x28`` (2 mW): 58 mW,
  83 mA at 0.7 V. PLL 2 mW on VDDA, 2.9 mA, so at most 4.9 ohm from the
  VDDA bump to the PLL pins and the same on VSSA.
* Standard-cell power comes from the workload run's activity.
* Signal routing M1 to M7. M8 and M9 carry only the mesh.

Sizes and margins
-----------------

Port budgets against the 1.000 ns core period (4.000 ns for the ring,
10.000 ns for the test ports). Every input is registered beside its pin and
every output comes from a register beside its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Uncertainty (ps)
     - Left inside (ps)
   * - ``pcie_*``
     - 1000
     - 400
     - 30
     - 570
   * - ``qe_*``
     - 1000
     - 500
     - 30
     - 470
   * - ``iso_*``
     - 1000
     - 450
     - 30
     - 520
   * - ``ring_*``
     - 4000
     - 1600
     - 30
     - 2370
   * - test and scan
     - 10000
     - 3000
     - 30
     - 6970

* Inside each port path: pin buffer, under 15 um of wire and the register
  (setup or clock-to-output). The narrowest, ``qe_*`` at 470 ps, keeps more
  than 300 ps after the 80 ps skew.
* Tag lookup stage (n+1 to n+2): SRAM clock-to-output 218 ps + 10% derate
  = 240 ps. 1000 - 30 - 80 (skew) - 240 = 650 ps for the wire to the bank
  mux, the 8:1 mux of 64 bits, the 68:1 routing-ID and frozen selects, the
  16-bit compare and setup.
* Drain read: the same 240 ps from the array, then at most 20 um to the
  drain output in the east channel.
* Frozen vector to the east kill copy: from the centre-west controller
  (x about 60 um) to the east edge (174 um), 115 um. At about 0.44 ps/um of
  repeated wire at SS that is 50 ps in a full cycle, because the copy is a
  register of its own (n+2).
* Export ``clk_out_e``: root to the southeast corner about 165 um of
  Manhattan wire, 73 ps of repeated wire, padded to 150 ps. ``clk_out_w``
  sits beside the root and is padded with delay cells to 150 ps.
* Neighbours add 200 ps of tree, so their registers see the clock at
  350 ps, the same as the block's latest sinks.
