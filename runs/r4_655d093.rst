Run r4: every stage from RTL 655d093 to GDS, 2026-12-21
=======================================================

``make BUILD=/var/cache/okabena/build_r4 .../repair/okabena_flr.odb``, then
``.../groute1/okabena_flr_grt.odb``, flow of commit 52460b3 and later
(flow files unchanged since; README, "Runs of this commit", has the stage
table). Folder ``/var/cache/okabena/build_r4``, not committed; moved to
``/var/cache/okabena/build`` (the ``build/`` link) after the first global route.

Stages
------

* Synthesis 15:23 to 15:32 UTC; floorplan 15:33; placement 15:33 to 16:23
  (beside run r3's detailed route and repair); scan to 16:27; clock tree to
  16:46; repair to 18:09 (4,666 s); first global route to 18:16 (389 s
  for the route, overflow 0 after 15 extra iterations).
* Repair (``build_r4/repair/repair.rpt``)::

    tree, scan_en free: setup WNS -2807.4 ps, TNS -18359.0 ns, hold WNS -56.0 ps
    after repair_design, scan_en 0: setup WNS -146.4 ps, TNS -53.4 ns, hold WNS -56.0 ps
    after setup repair, scan_en 0: setup WNS -49.9 ps, TNS -17.4 ns, hold WNS -55.3 ps
    before hold repair, scan_en free: setup WNS -2811.8 ps, TNS -18361.0 ns, hold WNS -66.1 ps
    legalized, scan_en free: setup WNS -2870.0 ps, TNS -19264.1 ns, hold WNS -58.4 ps
    legalized, scan_en 0: setup WNS -64.8 ps, TNS -18.3 ns, hold WNS -58.4 ps

* Setup repair left 1,541 endpoints failing (worst
  ``u_dpath.u_rx.count_cpl_dropped``); hold repair inserted 13,803 buffers
  (RSZ-0064).
* ``build_r4/groute1/route.rpt``: overflow 0 (adjustment 0.25); setup WNS
  -430.8 ps, TNS -71.48 ns at SS (scan_en 0).

Worst paths on the first global route (probe)
---------------------------------------------

* ``report_checks`` at SS on the guides' parasitics
  (``estimate_parasitics -global_routing``), one-thread probe session.
* The 20 worst endpoints are the qe_rx merge registers
  (``u_dpath.u_cplbuf.merge_handle``, ``merge_header``, ``merge_function``,
  ``merge_queue``, ``merge_valid``; -430.8 to -262.7 ps) and two payload
  SRAMs' ``ce_in`` (-302.4, -292.6 ps).
* Worst path: ``u_dpath.u_cplbuf.g_queue[0].u_queue.read_pointer[0]`` to
  ``merge_handle[6]``. Data: an AO21x1_R into 17.1 fF (271 ps slew), a
  BUFx12f with 114.9 ps on its wire, an OA21x2 into 45.4 fF (261 ps slew,
  124.9 ps wire to the D pin).
* Clock against the path, 152.7 ps: the launch flop's CLK at 449.5 ps, of
  which its leaf net ``clkbuf_leaf_100`` (30 loads, 40.1 fF) gives 60.1 ps
  and 181.7 ps of slew at the pin; the capture flop on the NE3 strip's
  BUFx24 chain at 296.8 ps.
* The tree's placement estimate (clock wires as M5) gave 370.5 ps at the
  latest sink; on the guides this flop alone reads 449.5 ps (79 ps more),
  while the strip's capture flop stays near the estimate's mean, so the
  strip balance made on the estimate does not hold there. A leaf slew of
  181.7 ps at SS compares with the 60 ps clock slew bound that sign-off's
  ``clocks`` check held the TT corner to in run signoff2.

Repair on global-route parasitics (``make final``, commit ed3fdd3)
------------------------------------------------------------------

* Continued in ``build/`` (``/var/cache/okabena/build``) on 2026-12-21:
  ``make final FINAL_SOURCE_ODB=build/route/okabena_flr.odb`` from the
  first global route; ``flow/grt_repair.tcl`` with ``GRT_REPAIR_SETUP=0``
  (setup repair skipped: run r3's printed no progress in 2 h 15 min), 8
  threads, 18:44 to 19:13 UTC (1,741 s).
* ``build/grt_repair/grt_repair.rpt``::

    global route, scan_en 0: setup WNS -430.8 ps, TNS -87.54 ns, hold WNS -115.4 ps
    after repair_design, scan_en 0: setup WNS -295.3 ps, TNS -67.36 ns, hold WNS -88.9 ps
    setup repair skipped (GRT_REPAIR_SETUP = 0)
    before hold repair, scan_en free: setup WNS -3687.9 ps, TNS -27462.29 ns, hold WNS -88.9 ps
    legalized, scan_en 0 (guides of the old route): setup WNS -295.3 ps, TNS -67.33 ns, hold WNS 5.0 ps
    legalized, scan_en free (guides of the old route): setup WNS -3687.9 ps, TNS -27462.27 ns, hold WNS 5.0 ps

* repair_design: 333 slew and 1 capacitance violations, 158 cells
  resized, 525 buffers on 333 nets (243 s). Hold repair at FF: 3,533
  endpoints, 3,374 buffers, area +1.0%, worst -88.9 to +5.0 ps (1,541 s,
  one thread busy of 8).
* The hold WNS of -115.4 ps on the first global route (FF, scan_en free)
  compares with -58.4 ps after the repair stage on placement parasitics.
* A detailed route of the first global route (14 threads, started 19:03
  in a scratch folder as a fallback) was stopped at 19:32 in its first
  iteration, once the second global route had passed.

Second global route
-------------------

* ``build/route/route.rpt``: overflow 0 after 19 extra iterations
  (adjustment 0.25); usage M2 40.20%, M3 53.60%, M4 30.32%; setup WNS
  -460.2 ps, TNS -71.24 ns at SS (scan_en 0), 19:18 to 19:32 UTC.
* Probe of its worst paths (``report_checks`` on the guides, one thread):
  worst endpoint ``u_dpath.u_cplbuf.stage_data[131]`` (-460.2 ps) from
  ``u_dpath.u_rx.u_queue.read_pointer[1]``: a BUFx2_SLVT into 61.6 fF
  (342 ps slew), the next BUFx2 at 424.9 ps of cell and wire delay, a
  BUFx2_LVT buffer into 46.2 fF (305 ps slew) and 319.4 ps to the D pin.
  Then ``u_dpath.u_rx.count_cpl_dropped`` (-403.9), ``merge_handle[8]``
  (-393.4), ``u_dpath.u_rx.completion_valid`` (-385.1) and the other
  merge registers.
* Where repair_design had brought the first route's worst path to
  -295.3 ps, the new guides of the repaired nets read -460.2 ps: single
  BUFx2 stages on nets of 45 to 62 fF, which the repair sized on the old
  guides.

Detailed route, fill and final database
---------------------------------------

* ``flow/droute.tcl`` on the second global route, 14 threads, 19:32 to
  21:08 UTC (5,737 s for the route; cpu 18 h 11 min; peak 25.1 GB).
  Violations after each iteration: 44,384, 6,661, 4,832, 106, 9, 2, 2, 0
  (``build/route/route.rpt``: ``detailed route violations: 0``).
* Wire 1,316,650 um: M2 208,264, M3 464,060, M4 238,901, M5 215,027,
  M6 133,540, M7 56,855; M1, M8, M9 none; 1,463,723 vias.
* Fill: 685,015 filler cells. ``flow/final.tcl`` wrote
  ``build/final/okabena_flr.odb``, DEF, netlist and SPEF (136,946 nets
  extracted); GDS streamed 21:11 UTC (``build/final/okabena_flr.gds``,
  222.9 MB).

Sign-off
--------

* The whole sign-off run on the final database is run signoff5
  (``runs/signoff_r4.rst``), with the project's own checks beside it.
* The GDS that ``make final`` streamed at this stage lacked 2,708,446
  shapes (empty special wires in the DEF); ``flow/final.tcl`` and the GDS
  stage are fixed in c723d73, and the fixed stage's GDS of the same routed
  database is in ``/var/cache/okabena/final_fix/final``.

Timing ECO repair on the extracted SPEF (not routed)
----------------------------------------------------

* ``make build/eco/okabena_flr_repaired.odb`` (``flow/extract.tcl``, then
  ``flow/eco.tcl``, 14 threads pinned), 22:21 to 23:20 UTC beside runs
  signoff5 and signoff6 (repair 3,253 s). ``build/eco/eco.rpt``::

    routed, extracted, scan_en 0: setup WNS -563.4 ps, TNS -91.22 ns, hold WNS -39.0 ps
    after repair_design, scan_en 0: setup WNS -391.4 ps, TNS -56.83 ns, hold WNS -39.0 ps
    after setup repair, scan_en 0: setup WNS -104.3 ps, TNS -0.79 ns, hold WNS -39.0 ps
    after hold repair, scan_en 0: setup WNS -104.3 ps, TNS -0.79 ns, hold WNS 10.0 ps
    after shift hold repair, scan_en 0: setup WNS -104.3 ps, TNS -0.79 ns, hold WNS 10.0 ps

* The flow's timing on the extracted SPEF read -563.4 ps, the same as
  sign-off's setup at SS in run signoff5.
* repair_design: 321 slew and 1 capacitance violations, 75 cells resized,
  249 buffers. Setup repair (2,793 s): 1,894 endpoints, 1,501 cells
  resized (910 by Vt), 65 buffers inserted, 40 removed, 104 pin swaps, 3
  clones. Hold repair: 1,638 endpoints in ``func``, 277 buffers; none
  left in ``shift``. 3,335 new or resized cells legalized; 3,499 nets lose
  their wires. Slack here is the resizer's: extracted wires where
  unchanged, placement estimates on changed nets.
* The ECO's route (``flow/eco_route.tcl``, every net routed again: about
  2 h 50 min at 12 threads in run eco3) was not started: it could not end
  in this session.

