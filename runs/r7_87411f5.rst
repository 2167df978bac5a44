Run r7: RTL 87411f5 (host-table search and done counts restructured), synthesis to the first global route and its repair
=========================================================================================================================

``make place``, ``make -o build/place/okabena_flr.odb
build/groute1/okabena_flr_grt.odb REPAIR_THREADS=4 ROUTE_THREADS=4`` and
``make -o build/groute1/okabena_flr_grt.odb build/route/okabena_flr_grt.odb
GRT_REPAIR_THREADS=8 ROUTE_THREADS=8`` in a clone at 87411f5
(``/var/cache/okabena/r7_src``), build folder ``/var/cache/okabena/build_r7``
(not committed). Threads: synthesis and placement 4, tree 4, repair 4
(run r6: 8; run beside r6's repair on the global route), first global
route 4, repair on the global route 8. Flow files as r6.

What is new against run r6
--------------------------

* RTL 87411f5 (README, RTL freeze): the host table's next allocation
  candidate searched for both outcomes of the request, ``alloc_now`` only
  selects (``rtl/hrt.sv``); the done counts' two sums formed before the
  done pick, which only selects (``rtl/iso.sv``). Both proved equal to
  11f7508 by ``scripts/equiv_module.sh`` (hrt 2 min 33 s, iso 2 min 32 s);
  the script fails on hrt with the select inverted and on iso with the two
  sums swapped (544 unproven pairs). Bench 12 of 12; sign-off ``lock``,
  ``design``, ``bench``, ``coverage``, ``mutants`` 5 of 5 (run ci_rtl2,
  -j 4): mutants as r6, figures unchanged.

Stages
------

* Synthesis 14:09 to 14:13 UTC: 109,149 cells (19 macros), 96,953 logic,
  12,194 buffers, 2 ties, SLVT 8.1%; 1.01 of the planned 108,000.
* Floorplan 14:14: standard cells 14,201.6 um2, utilization 52.28% in the
  fixed outline.
* Placement 14:14 to 14:25 (repair_timing 633 s), ``build/place/place.rpt``::

    utilization_pct 54.08
    standard_cells 124101
    buffer_and_tie_cells 19584
    slvt_share_pct 7.80
    wns_ns -0.077
    tns_ns -10.376
    -0.077 u_dpath.u_hrt.ur_candidate[2]$_DFF_P_/QN u_dpath.u_hrt.written[59]$_DFF_P_/D
    -0.066 pcie_tx_ready u_dpath.u_tx.u_buffer.entry[1325]$_DFFE_PP_/D

  r6: -104 ps, TNS -32.1 ns; r5: -277 ps, -197.1 ns. Estimate overflow 1
  (r6 67).
* Scan 14:38: 21,632 flops, 16 chains (core 15, ring 1).
* Clock tree 14:38 to 14:48: chains stitched again, links across clock
  branches 8,118 before and 345 after, links more than 20 ps apart 2,220
  before and 112 after. Clock report at SS on the placement estimate:
  insertion 410.4 ps (miss; latest ``u_rx.u_queue.slot[3][206]``), minimum
  311.6, mean 347.0, skew 98.8 ps (miss), SRAM pins 329.7 to 394.5 ps;
  exports 150.7 / 168.6 ps.
* Repair 14:48 to 15:13 (4 threads), ``build/repair/repair.rpt``::

    tree, scan_en free: setup WNS -2450.3 ps, TNS -22616.8 ns, hold WNS -69.9 ps
    after repair_design, scan_en 0: setup WNS -206.8 ps, TNS -214.1 ns, hold WNS -69.9 ps
    after setup repair, scan_en 0: setup WNS -62.1 ps, TNS -25.9 ns, hold WNS -69.9 ps
    before hold repair, scan_en free: setup WNS -2441.1 ps, TNS -22289.0 ns, hold WNS -82.3 ps
    hold buffers added: 9330
    legalized, scan_en free: setup WNS -2474.0 ps, TNS -22766.4 ns, hold WNS 0.8 ps
    legalized, scan_en 0: setup WNS -59.3 ps, TNS -23.3 ns, hold WNS 0.8 ps

* First global route 15:13 to 15:15, ``build/groute1/route.rpt``::

    global route overflow: 0 (adjustment 0.25)
    global route: setup WNS -115.0 ps, TNS -87.92 ns at SS (scan_en 0)

  r6: -225.8 ps, TNS -142.36 ns.
* Clock report on the first global route's guides: insertion 442.3 ps
  (miss; latest ``u_rx.u_queue.slot[3][220]``), minimum 315.7, mean 361.4,
  skew 126.6 ps (miss), SRAM pins 337.8 to 413.6 ps; exports 154.3 /
  158.2 ps.
* Repair on the first global route, flow order of 87411f5 (hold after
  setup), 15:15 to 15:50, 8 threads, ``build/grt_repair/grt_repair.log``::

    after repair_design, scan_en 0: setup WNS -111.1 ps, TNS -70.13 ns, hold WNS -30.3 ps
    after setup repair, scan_en 0: setup WNS -51.4 ps, TNS -11.24 ns, hold WNS -30.3 ps
    hold buffers added: 955
    legalized, scan_en 0 (guides of the old route): setup WNS -52.8 ps, TNS -11.34 ns, hold WNS 5.0 ps

* Second global route of it, ``build/route/route.rpt``: overflow 0; setup
  -89.8 ps, TNS -33.50 ns at SS. Outside the route gate.
* Repair on the first global route with the order of 98bfd4b (hold, setup,
  second hold pass; ``flow/grt_repair.tcl`` of 98bfd4b run on the same
  input, 16:11 to 16:41, 8 threads, ``build/grt_repair2/``)::

    after repair_design, scan_en 0: setup WNS -111.1 ps, TNS -70.13 ns, hold WNS -30.3 ps
    hold buffers added (hold repair): 947
    after hold repair, scan_en 0: setup WNS -111.1 ps, TNS -70.13 ns, hold WNS 5.0 ps
    after setup repair, scan_en 0: setup WNS -51.4 ps, TNS -11.24 ns, hold WNS -4.0 ps
    hold buffers added (hold repair after setup): 7
    legalized, scan_en 0 (guides of the old route): setup WNS -51.4 ps, TNS -11.24 ns, hold WNS 5.0 ps

* Second global route of it (``flow/groute.tcl``, 4 threads,
  ``build/route2/route.rpt``): overflow 0; setup -75.8 ps, TNS -32.71 ns at
  SS (old order: -89.8 ps, -33.50 ns). Outside the route gate (30 ps).
* The step from the repaired design on the old guides to its new global
  route cost 24.4 ps (new order) and 37.0 ps (old order) here; on r6 53.9
  ps (trial grtx) and 11.0 ps (old order, already at -175.3 ps): the route
  of the repaired design differs from the guides it was repaired on.

Runs r7b and r7c: r7's scan database with the gate-chain tree
-------------------------------------------------------------

* Clones at 98bfd4b (r7b, tree of trial t6) and 94c0e4d (r7c, tree of
  trial t8), ``/var/cache/okabena/r7b_src`` and ``r7c_src``; build folders
  ``/var/cache/okabena/build_r7b`` and ``build_r7c`` with r7's scan
  database and chain list copied in; ``make -o build/scan/okabena_flr.odb
  -o build/scan/chains.tsv build/groute1/okabena_flr_grt.odb
  CLOCK_TREE_SCRIPT=flow/cts_chains.tcl REPAIR_THREADS=4 ROUTE_THREADS=4``.
* r7b tree 16:13 to 16:25: chains stitched again, links across clock
  branches 8,283 before and 552 after, links more than 20 ps apart 412
  before and 20 after (r7: 2,220 and 112). Clock report at SS on the
  placement estimate: insertion 359.2 ps (miss; tag bank 0 ``wclk``),
  minimum 304.1, mean 322.9, skew 55.1 ps, SRAM pins 312.8 to 359.2 ps;
  exports 150.7 / 168.6 ps (r7's default tree: 410.4 / 98.8 ps).
* r7b repair 16:25 to 17:29 (4 threads)::

    after repair_design, scan_en 0: setup WNS -159.7 ps, TNS -189.7 ns, hold WNS -58.7 ps
    after setup repair, scan_en 0: setup WNS -30.0 ps, TNS -0.8 ns, hold WNS -58.7 ps
    hold buffers added: 7739
    legalized, scan_en 0: setup WNS -25.8 ps, TNS -2.4 ns, hold WNS 3.7 ps

  Setup repair 3,213 s (r7: 1,195 s). r7: -59.3 ps, TNS -23.3 ns, 9,330
  hold buffers.
* r7b first global route 17:29 to 17:31: overflow 0; setup -131.9 ps, TNS
  -41.27 ns at SS (r7: -115.0 ps, -87.92 ns). Clock report on its guides:
  insertion 370.7 ps (miss; tag bank 0 ``wclk``), minimum 300.6, mean
  327.7, skew 70.1 ps (pass), SRAM pins 302.9 to 370.7 ps; exports 154.4 /
  159.0 ps (r7: 442.3 / 126.6 ps).
* Failing endpoints on r7b's first global route (probe): ``u_rx_buffer``
  1,662 (worst -59.9 ps), ``u_tagtab`` 353 (-131.9), ``u_tx`` 176
  (-28.5), ``u_rx`` 66, ``u_cplbuf`` 49 (-97.6), ``u_iso`` 66, ``u_fdec``
  27, ``u_hrt`` 45, six part-gate and gate enables (-51.3 to -0.6 ps).
  Worst: ``u_rx.lookup_valid`` to ``u_tagtab.scan_row[0][6]``: the lookup's
  bank through the drain pick into the walker's take; second
  ``u_cplbuf.g_queue[1].u_queue.count[1]`` to ``merge_header[47]``.
* r7c tree 16:57 to 17:08: links more than 20 ps apart 554 before and 43
  after. Clock report at SS on the placement estimate: insertion 347.7 ps,
  minimum 294.3, mean 312.4, skew 53.4 ps, SRAM pins 294.3 to 327.9 ps,
  exports 151.5 / 169.4 ps: CLOCK PASS. The same tree legalized and routed
  globally without repair (``runs/cts_trials3/run_grt.sh``, 4 threads):
  insertion 382.1 ps (miss; tag bank 4 ``rclk``), minimum 293.3, mean
  319.0, skew 88.8 ps (miss), SRAM pins 299.0 to 382.1 ps; exports 157.8 /
  160.3 ps.
* r7b repair on the first global route (order of 98bfd4b: hold, setup,
  second hold pass; ``make -o build/groute1/okabena_flr_grt.odb
  build/route/okabena_flr_grt.odb GRT_REPAIR_THREADS=8 ROUTE_THREADS=8``),
  17:32 to 17:50::

    after repair_design, scan_en 0: setup WNS -81.7 ps, TNS -52.89 ns, hold WNS -16.3 ps
    hold buffers added (hold repair): 239
    after hold repair, scan_en 0: setup WNS -81.7 ps, TNS -52.96 ns, hold WNS 5.0 ps
    after setup repair, scan_en 0: setup WNS -59.0 ps, TNS -19.21 ns, hold WNS 1.2 ps
    hold buffers added (hold repair after setup): 16
    legalized, scan_en 0 (guides of the old route): setup WNS -59.0 ps, TNS -19.21 ns, hold WNS 5.0 ps

* r7b second global route 17:50 to 17:54: overflow 0; setup -59.2 ps, TNS
  -5.15 ns at SS (r7: -75.8 ps, -32.71 ns). Outside the route gate (30
  ps); no detailed route. Clock report on its guides: insertion 370.7 ps
  (miss; tag bank 0 ``wclk``), minimum 299.7, mean 327.5, skew 71.1 ps
  (pass), SRAM pins 303.2 to 370.7 ps; exports 154.2 / 158.8 ps (pass).
* r7c: repair stopped at the landing in its setup repair (after
  ``repair_design`` -148.3 ps, TNS -145.6 ns); not routed.
* Failing endpoints on r7b's second global route (probe, fitted layer RC,
  SS, scan_en 0; TNS -5.15 ns): ``u_rx_buffer`` 234 (worst -28.0 ps),
  ``u_tagtab`` 174 (-34.6), ``u_tx`` 40 (-24.4), ``u_rx`` 26 (-59.2),
  ``u_cplbuf`` 24 (-40.6), ``u_fdec`` 23 (-37.1), ``u_iso`` 24 (-24.0),
  three part-gate enables (-20.3 to -0.1). Worst:
  ``u_tagtab.lookup_pending_index[0]`` to ``u_rx.completion_function[3]``
  (the looked-up entry's function through the bank read mux).
