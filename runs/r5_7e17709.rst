Run r5: RTL 7e17709 with the fixes of issue 11, to the first global route
==========================================================================

``make place`` then ``make build/groute1/okabena_flr_grt.odb`` in a clone
of the repository (``/var/cache/okabena/r5_src``, commits 161ef6d for
synthesis to placement and b85f1c6 from scan on; the later commits change
no flow file that these stages read), build folder
``/var/cache/okabena/build_r5`` (not committed). Threads: synthesis 4,
placement 4, repair 8, global route 8.

What is new against run r4
--------------------------

* RTL drop (README, RTL freeze): request queue read mux in 11 slices with
  own pointer copies; tag lookup's function check per bank; drain hold for
  forward progress of buffered completions.
* Synthesis keeps every flop apart under its RTL name (flow/synth.tcl,
  ``runs/rtl_names_655d093.rst``).
* Fixed outline (die 196.884 x 293.220 um); 10.8 um cross channels halfway
  down the payload columns and the tag stacks (``doc/floorplan.rst``).
* Repair stages: ``repair_design`` 20% under the slew and capacitance
  limits, 120 um of wire a driver at most; hold buffers reported.
* Tree: leaves of at most 16 sinks within 30 um; chains stitched again
  after the tree within clock branches (``runs/clock_r5.rst``).
* Global route: layer capacitance fitted to r4's routed nets
  (``runs/correlation_r4.rst``); setup repair on its parasitics (sizing,
  Vt and pin swaps, 600 iterations at most).

Stages
------

* Synthesis 02:20 to 02:29 UTC: 108,434 cells (19 macros), 96,392 logic,
  12,040 buffers, 2 ties, SLVT 7.5% (``build/synth/cell_count.txt``); 1.00
  of the planned 108,000.
* Floorplan 02:29 to 02:31: standard cells 14,118.8 um2, macros 14,884.0
  um2, core 192.564 x 288.900 um, utilization 52.13% in the fixed outline.
* Placement 02:31 to 03:09 (2,293 s): ``build/place/place.rpt``::

    utilization_pct 53.82
    standard_cells 122863
    buffer_and_tie_cells 18907
    slvt_share_pct 7.26
    wns_ns -0.277
    tns_ns -197.137
    -0.277 u_dpath.u_rx.lookup_valid$_SDFF_PP0_/QN u_dpath.u_tagtab.g_bank[3].u_bank.u_macro/raddr_in[1]
    -0.264 u_iso.frozen[10]$_SDFF_PP0_/QN u_dpath.u_rx.completion_valid$_SDFF_PP0_/D

* The placement stage's ``repair_timing`` started at -836.9 ps (4,719
  endpoints; r4 -714.7 ps, 4,193) and stopped with RSZ-0062 at -281.6 ps
  and 3,093 endpoints after 1,585 resizes (r4: -63.9 ps, 36 endpoints,
  3,027 resizes in 2,867 s).
* Worst placed paths (probe, placement estimate, ideal clocks):

  - ``u_rx.lookup_valid`` to tag bank 3 ``raddr_in[1]``: 20 levels of
    the tag banks' read-port arbitration (pick, walker, lookup), x1 gates
    into 8 to 17 fF (an AO21x1 into 17.5 fF: 113 ps, 204 ps slew).
  - ``u_iso.frozen[10]`` to ``u_rx.completion_valid``: the frozen bit
    through the per-bank function selects of the new lookup check (8
    selects beside the register files, one 68-bit bus to each), an INVx2
    into 30.3 fF (106 ps), then the select's AND-OR levels; the per-bank
    select moved the FF path's start (tag ``rdata_out``) off the critical
    cone but spread the frozen vector's fan-out over the eight banks.

* Placement-stage global-route estimate (``place.rpt``): usage M2 39.18%,
  M3 48.52%, M6 21.56% (r4: 37.32%, 48.21%, 22.84%), overflow 9 (r4: 295,
  most of it M6 over the tag stack).
* ``scripts/check_floorplan.tcl`` on the placed database: pass.
* Scan 03:13: 21,380 flops swapped, 12 synchronizer flops kept out, 16
  chains (core 15, ring 1).
* Clock tree 03:14 to 03:43 (29 min): ``build/cts/cts.rpt``: chains
  stitched again, links across clock branches 8,119 before and 316 after,
  links with arrivals more than 20 ps apart 1,526 before and 67 after, link
  length 34,316 to 52,492 um; strips NE1 778, MID 395, NE2 486, NE3 674
  registers; 14 gates made ICGx2 SLVT. Clock report at SS on the placement
  estimate (clock wires as M5): insertion 394.9 ps (miss; latest
  ``u_rx.u_queue.slot[3][233]``), minimum 316.2 ps, skew 78.7 ps (bound 80),
  SRAM pins 338.9 to 388.8 ps, 2,229 buffers on the way (r4: 370.5 / 63.2
  ps); exports 150.7 / 168.6 ps.
* Repair 03:43 to 04:55 (REPAIR_THREADS 8), ``build/repair/repair.rpt``::

    tree, scan_en free: setup WNS -2726.6 ps, TNS -20186.3 ns, hold WNS -58.8 ps
    after repair_design, scan_en 0: setup WNS -335.8 ps, TNS -492.2 ns, hold WNS -58.8 ps
    after setup repair, scan_en 0: setup WNS -113.6 ps, TNS -40.6 ns, hold WNS -58.8 ps
    before hold repair, scan_en free: setup WNS -2732.3 ps, TNS -19800.5 ns, hold WNS -64.3 ps
    hold buffers added: 6699
    legalized, scan_en free: setup WNS -2788.5 ps, TNS -20562.5 ns, hold WNS 6.5 ps
    legalized, scan_en 0: setup WNS -110.5 ps, TNS -50.1 ns, hold WNS 6.5 ps

* Hold: 6,699 buffers and +6.5 ps at FF after legalization (r4: 13,803
  buffers and -58.4 ps, RSZ-0064): the chains stitched within clock
  branches.
* ``repair_design`` with the margins took setup from the tree's -2726.6 ps
  (scan_en free) to -335.8 ps (scan_en 0; r4 -146.4 ps); the setup repair
  (3,669 s, 3,800 iterations) to -113.6 ps.
* First global route 04:55 to 04:59 (8 threads), ``build/groute1/route.rpt``::

    global route overflow: 0 (adjustment 0.25)
    global route: setup WNS -253.1 ps, TNS -193.40 ns at SS (scan_en 0)

  with the fitted layer capacitance (``flow/grt_rc.tcl``). Placement
  estimate to global route: -110.5 to -253.1 ps (142.6 ps; r4 -64.8 to
  -430.8 ps with the kit's capacitance, which reads lower than the fitted
  one).
* Worst endpoints on the first global route (probe, fitted capacitance,
  SS, scan_en 0): ``u_cplbuf.merge_header[47]`` -253.1 ps, then 23 bits of
  ``u_tagtab.ready[7][*]`` and ``valid[7][*]`` at -187.4 to -175.1 ps.
  The merge path starts at a drain queue's ``count[0]`` with the launch
  clock at 420.2 ps: ten buffer levels from ``u_pll/CLKOUT``
  (``clkbuf_regs_1_`` 77.4 ps with its wire, then eight BUFx16f levels;
  the leaf 79.9 ps), and 12 logic levels with an OR3x1 into 17.6 fF
  (128.2 ps, 208 ps slew).
* Clock report on the first global route's guides (``make clock_report_SS
  CLOCK_REPORT_ODB=build/groute1/okabena_flr_grt.odb CLOCK_REPORT_GRT=1``,
  kit layer RC): insertion 450.6 ps (miss; latest
  ``u_rx.u_queue.slot[3][233]``), minimum 315.9 ps, mean 363.5 ps, skew
  134.7 ps (miss), SRAM pins 332.4 to 425.1 ps; exports 154.3 / 158.2 ps
  (pass). r4's tree on its own global route read 437.6 / 137.1 ps
  (``runs/clock_r5.rst``): the shorter leaves did not bring the tree
  within its bounds; the trunk and up to eight BUFx16f levels above the
  leaves give most of the insertion.
* Repair on the first global route's parasitics (``make -o
  build/groute1/okabena_flr_grt.odb build/route/okabena_flr_grt.odb``, 8
  threads): ``repair_design`` to -232.9 ps, TNS -123.49 ns; setup repair at
  -138.8 ps after about 560 of its 600 iterations (about 10 iterations a
  minute) when last read. The machine was shut down before the stage ended:
  no database was written, and the build folder was lost with the machine.
  Run r6 (``runs/r6_33edb50.rst``) builds the next RTL from synthesis.
