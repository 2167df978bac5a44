Run rel3: every stage from a clean checkout of abc8cf1 (stopped in sign-off)
===========================================================================

Issue 12's release run in one ``make signoff``: a clean checkout of
abc8cf1 on an empty build folder. RTL 87411f5. Stopped at the session's
landing, inside the whole ``signoff run --release``.

Setup
-----

* ``git clone /work/main /work/rel3`` at abc8cf1; ``build`` linked to the
  empty ``/var/cache/okabena/build_rel3`` (not committed).
* ``make signoff SIGNOFF_RECORD=`` from 15:51 UTC (synthesis, floorplan;
  log ``/var/cache/okabena/rel3_first.log``), stopped in placement at
  16:05 and started again as ``make signoff SIGNOFF_RECORD=--release``
  (log ``/var/cache/okabena/rel3.log``); ``make`` kept the synthesis and
  floorplan (their input hashes were unchanged) and placed again. Threads
  as ``flow/*.mk`` pin them.
* Beside it: rel2's sign-off and the release run release1 (to 18:56), CI
  ci14 (17:40 to 17:54); peak 43.7 GB with release1 and the detailed
  route.

Stages (database times, UTC)
----------------------------

* Synthesis 15:55, floorplan 15:56, placement 16:17, scan 16:19, tree
  16:27.
* Repair to 17:01: ``repair.rpt`` equal to rel1's line for line
  (legalized -23.8 ps, hold +5.8 ps, 8,411 hold buffers).
* First global route and its repair to 17:21: equal to rel1's but for TNS
  in the fourth decimal (-31,520.51 against -31,520.55 ns with
  ``scan_en`` free).
* Second global route to 17:46: before its repair -293.4 ps (rel1 -135.0
  ps); after one round -16.8 ps (38 cells; rel1 33); after the Vt swaps
  -18.5 ps, TNS -0.05 ns (rel1 -15.4 ps); overflow 0; route gate PASS.
  From here rel3 differs from rel1.
* Detailed route and fill to 19:11: 0 violations, 1 h 15 min 38 s at 14
  threads (beside release1), peak 25.4 GB.
* ECO shift session to 19:17: hold in shift -36.4 to +10.0 ps, 1,109
  cells. Func session to 19:28: on entry -34.8 ps (rel1 -76.9 ps); setup
  repair to -14.4 ps (rel1 -6.2 ps); 14 leaves split, 13 moved; 1,365
  cells. Second shift session to 19:32: -19.2 to +10.0 ps.
* Incremental ECO route to 20:23: 81 nets freed by the landing check, 0
  violations, no DRT-1231.
* Vt-swap ECO to 20:34: func: -14.1 ps on entry, 64 swaps to SL in four
  rounds to -5.5 ps; clock leaf step: ``clkbuf_leaf_89_clock_trunk_net_0``
  SL to L (``u_tagtab.offer_row[0]`` -5.49 to -1.11 ps),
  ``clkbuf_leaf_72_clock_trunk_net_0`` SL to L (``offer_row[4]`` 1.97 to
  6.86 ps, WNS unchanged); then no endpoint with an untried leaf;
  **after: setup -1.1 ps at SS**, hold +4.7 ps. Shift: hold +1.8 to +5.3
  ps, 30 swaps.
* Final stage and GDS to 20:35.

Own checks (inside ``make signoff``)
------------------------------------

* Clock report: **FAIL** at SS: insertion 355.0 ps against 350
  (``u_tagtab.g_bank[4].u_bank.u_macro/rclk``; rel1 and rel2 341.1 ps on
  the same pin), skew 77.4 ps (bound 80); TT 294.0 / 75.9 ps, FF 264.7 /
  78.1 ps; exports 151.1 / 137.6 ps at SS.
* Scan flush: 16 chains, longest 1,424, PASS. VDDA / VSSA: PASS.
* Layout figures: utilization 61.03%; 141,273 standard cells (7,564 taps,
  35,537 buffers and ties); SLVT 11.26%.

Sign-off (``--release``, from 20:36 UTC)
----------------------------------------

* Stopped at 21:06 UTC, 30 min in, before its verdict (log
  ``/var/cache/okabena/rel3.log``). Printed by then: lock, rebuilt,
  design, size, bench, structure, coverage, placement, crossings, equiv,
  rtl, lvs, grid, gatesim, mutants, power, drc, macros, parasitics,
  electrical, corners PASS.
* ``slack`` **FAIL**, 40 of 42: setup in func at SS -1.108 ps on 1 of
  45,006 endpoints (``u_tagtab.valid[6][26]`` to ``u_tagtab.offer_row[0]``,
  the endpoint whose capture leaf the Vt-swap ECO had already slowed);
  hold in shift at FF -1.666 ps on 2 of 44,996 endpoints
  (``ring_in_node[1]`` to ``u_ring.u_regs.ring_out_node[1]``, an input port
  path).
* Not reached: clocks, ir, routing, exceptions, constrained, sdc, goals,
  record, and the verdict.

Findings
--------

* The flow does not repeat from the second global route on: with the
  same inputs and thread counts, rel3's repair on the second global route
  started at -293.4 ps where rel1's started at -135.0 ps, after a first
  global route whose repair differed from rel1's only in the fourth
  decimal of TNS. Cause not traced.
* On rel3's route the Vt-swap ECO ends at -1.1 ps at SS: the clock leaf
  step tries each leaf driver once and one Vt step only.
* The clock insertion at SS of the tag bank 4 read clock depends on the
  route: 341.1 ps in rel1, 355.0 ps in rel3 (bound 350).
* Hold in shift at FF from the input port ``ring_in_node[1]`` missed by
  1.7 ps; the Vt-swap ECO's shift session read +5.3 ps (SS and FF). Cause
  of the difference not traced.
