Run r4: every stage from RTL 655d093 to the first global route, 2026-12-21
=========================================================================

``make BUILD=/var/cache/okabena/build_r4 .../repair/okabena_flr.odb``, then
``.../groute1/okabena_flr_grt.odb``, flow of commit 52460b3 and later
(flow files unchanged since; README, "Runs of this commit", has the stage
table). Folder ``/var/cache/okabena/build_r4``, not committed.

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

Not run
-------

* Repair on global-route parasitics, the second global route, the
  detailed route, the final database, GDS, sign-off and the own checks on a
  routed r4 database.
