Gated branches and chains after the tree on r4's database (clock_r5, 2026-12-22)
=================================================================================

Issue 11, items 4 (hold and scan) and 5 (clock). Flow files changed in the
working tree, not committed: ``flow/cts.tcl``, ``flow/restitch.tcl`` (new),
``flow/clock.mk``, ``flow/scan.tcl`` (comment only),
``scripts/clock_report.tcl``. Logs, databases and the evaluation scripts
stay in ``/var/cache/okabena/clockwork/`` (not committed).

Read
----

* ``doc/clocking.rst``, ``runs/cts_*.rst``, ``runs/r4_655d093.rst``,
  ``runs/signoff_r4.rst`` (clocks check), ``build/cts/cts.rpt``,
  ``build/cts/clock_report_*.log``, ``build/groute1/``.
* ``signoff help closing`` (clock gates, trunks and fences; asap7) and
  ``signoff help timing`` (clock-pin slew at TT at most 60 ps on ASAP7).

Method
------

* Input of every tree: ``build/scan/okabena_flr.odb`` (r4, RTL 655d093),
  chain list ``build/scan/chains.tsv``; SDC ``constraints/func.sdc``;
  libraries as ``make cts`` gives them; tree flavour SLVT.
* Tree stage: ``flow/cts.tcl`` called with the environment of the ``cts``
  rule (``clockwork/run_cts.sh``), 1 to 3 threads pinned to cores 12 to
  14.
* Global route of a tree: ``detailed_placement`` of the tree database (the
  repair stage's legalization, ``clockwork/legalize.tcl``), then the
  committed ``flow/groute.tcl`` (HEAD, copied to
  ``clockwork/groute_head.tcl`` because the working copy changed during the
  runs), adjustment 0.25, 1 or 2 threads. Overflow 0 in every run.
* Clock figures: ``scripts/clock_report.tcl`` with ``CLOCK_GRT=1`` (new:
  ``estimate_parasitics -global_routing`` on the database's guides) at SS,
  TT and FF, one corner a session.
* Hold and links (``clockwork/eval_ff.tcl``, not a flow file): FF
  libraries, ``func.sdc`` with the tree built and ``scan_en`` free, guides'
  parasitics. Figures: worst hold slack, hold-violating endpoints
  (``sta::endpoint_violation_count min``), SI pins with negative hold slack,
  and scan links whose launch and capture CLK arrivals (late, rising)
  differ by more than 20 ps.
* r4's own tree went through the same route and reports (``r4``), so that
  every figure below compares like with like. r4's routed figures
  (``build/cts/clock_report_*.log`` on the extracted SPEF) are quoted apart.

Findings on r4's tree
---------------------

* Leaf nets run on M2 and M3 on the global route, not on M4 to M7:
  ``clknet_leaf_100_clock_trunk_net_0_regs`` (30 flops, 59 um box) has
  guides of 122.6 um on M2, 144.2 um on M3 and 15.4 um on M4 in
  ``build/groute1``; only nets above the leaves keep to M4 and up. M2 and
  M3 have 46 and 36 ohm/um against 19 on M5, the layer the tree stage
  estimates every clock wire on. That leaf gives 181.7 ps of slew and
  428 ps at SS on the guides.
* The 8 ``bank_function`` gates (``ICGx1_ASAP7_75t_R``) drive 8 flops each
  over 137 to 152 um (width plus height), in two groups about 100 um
  apart; the builder gives each two levels and 4-flop leaves of 140 to
  150 um. ``_186570_`` (28 flops over 230 um) and ``_186569_`` (23 over
  185 um) are alike. Their flops are the latest and earliest sinks on the
  extracted SPEF (409.6 and 287.9 ps at SS).
* Worst SI hold link on r4's tree at FF (guides, -130.8 ps): launch
  ``u_dpath.u_cplbuf.g_queue[0].u_queue.slot[0][26]`` behind ``_186542_``
  on the builder's macro tree (3 buffers, the gate, 2 buffers: CLK at
  201.5 ps), capture ``u_dpath.u_rx.completion_queue[9]`` on the register
  tree (``clkbuf_regs_1_`` 61.3 ps behind its input wire, 7 levels, leaf
  ``clkbuf_leaf_133`` 90.4 ps: CLK at 353.1 ps). The stitch by place joined
  them; the tree stage's balance (SS, placement estimate) does not show the
  152 ps.

Changes in the tree stage
-------------------------

* GATE SPLIT (``CTS_GATE_SPLIT``, make ``CLOCK_GATE_SPLIT``, default 1):
  before the tree, a core clock gate with fewer than 100 flops whose flops
  span more than 120 um (width plus height) comes off the clock. Its flops
  are cut into parts (at most 8 flops within 10 um of the part's first
  flop, leader clustering from the south-west); each part gets a gate of
  ``ICGx1_ASAP7_75t_SL`` (same ENA, SE) at its centre; the original gate
  keeps the first part. On r4: 10 gates (8 ``bank_function``, ``_186570_``,
  ``_186569_``) into 29 gates.
* SPLIT GATES ON THE REGISTER TREE (after the SRAM feeds): each part's gate
  goes on the net of its nearest leaf buffer's path (leaf net or a net
  above) whose arrival plus the gate's own delay comes nearest the mean at
  the tap's registers; at most 3 gates a net unless no other net lies
  within 10 ps (``split_hang path``, ``split_per_net 3``). The gates not
  split stay on the builder's macro tree, as before.
* GATE FLAVOUR (``CTS_GATE_FLAVOUR``, default 0): the other core gates to
  the tree's flavour. Off: in b1 it made 10 gates 47 to 73 ps early and
  each got 2 or 3 delay buffers.
* ``CTS_CLUSTER_DIAMETER`` (builder's ``-sink_clustering_max_diameter``,
  default unset, so the builder's own): added, not measured (trial b2
  stopped, below).
* ``CTS_THREADS`` (default 4, as before).
* SCAN CHAINS AFTER THE TREE (``CTS_RESTITCH``, make ``CLOCK_RESTITCH``,
  default 1): ``flow/restitch.tcl``, sourced at the end of the stage.
  Every chain keeps its flops, its length, its domain, its first flop (on
  the ``scan_in`` port's net) and its last flop (driving ``scan_out``);
  so no chain ends on a synchronizer's first stage, none mixes domains, no
  lockup latch is needed, and the ports are unchanged. The order is a
  nearest-neighbour walk from the first flop where a link to another clock
  branch (another gate, or trunk against strip) or to an arrival more than
  10 ps apart (the stage's own estimate) costs 40 um more. SI pins are
  reconnected; buffers left driving nothing are removed (2 on r4).
* The chain list after the tree is written to ``$(CLOCK_BUILD)/cts/chains.tsv``
  (with ``CLOCK_RESTITCH=0`` a copy of ``scan/chains.tsv``).
  ``flow/clock.mk``: ``SCAN_CHAINS ?= $(CLOCK_BUILD)/cts/chains.tsv``, read
  by ``scan_flush`` and ``clock_checks_fail``; the ``cts`` rule passes
  ``CTS_CHAINS``, ``CTS_RESTITCH``, ``CTS_GATE_SPLIT``,
  ``CTS_GATE_FLAVOUR``, ``CTS_THREADS`` and depends on ``flow/restitch.tcl``
  and ``scan/chains.tsv``.
* ``scripts/clock_report.tcl``: ``CLOCK_GRT=1`` (make
  ``CLOCK_REPORT_GRT=1``) times ``CLOCK_ODB`` on its global-route guides
  with the stage's RC settings (``setRC.tcl``, M8 and M9 as
  ``flow/groute.tcl``).
* With all switches at 0 the stage builds r4's tree and copies the chain
  list (switch code read, not run at 0).

Runs
----

* ``r4``: r4's tree (``build/cts/okabena_flr.odb``) and chain list, legalized
  and routed globally as above (route 1 thread, 448 s; setup WNS -543.8 ps
  at SS, scan_en 0, in ``route.rpt``).
* ``b1``: split at 60 um (26 gates into 188), ``split_hang path`` without a
  limit a net, gate flavour on, first chain order (arrivals only). Tree
  stage 3 threads, 01:14 to 01:42 UTC (28 min); route 2 threads (433 s).
* ``b2``: b1 with a limit of 4 gates a net and
  ``CTS_CLUSTER_DIAMETER=20``; stopped at 02:02: the limit then took nets
  up to the trunk (72 of 188 gates more than 30 ps off the mean, 23 more
  than 100 ps). The limit now yields only to a net within 10 ps.
* ``b3`` (``split_hang leaf``): stopped at 02:05 before its tree was
  written: up to 18 gates on one leaf net, gates 40 ps late on average
  against the mean (log).
* ``b4``: split at 120 um (10 gates into 29), ``split_hang path``, at most
  3 a net, flavour off, chain order by branch and arrival. Tree stage 1
  thread, 02:05 to 02:35 UTC (30 min); route 2 threads (665 s; setup WNS
  -646.8 ps at SS, scan_en 0).
* ``rt``, ``rt2``: r4's tree with only the chains stitched again
  (``flow/restitch.tcl`` run alone on ``build/cts/okabena_flr.odb``,
  ``clockwork/rtest/rtest.tcl``; ``rt`` arrivals only, ``rt2`` branch and
  arrival, the committed order); legalized and routed as above (1 thread;
  setup WNS -732.0 and -726.1 ps at SS, scan_en 0).

Clock on the global route (scripts/clock_report.tcl, CLOCK_GRT=1)
-----------------------------------------------------------------

.. list-table:: Figures in ps; bounds: insertion 350, skew 80, exports 150 +/- 20 at SS
   :header-rows: 1

   * - Run, corner
     - Insertion max (sink)
     - Min
     - Mean
     - SRAM pins
     - Skew
     - clk_out_w / clk_out_e
   * - r4, SS
     - 437.6 (tagtab ``g_bank[6]`` wclk)
     - 300.4
     - 345.9
     - 313.3 to 437.6
     - 137.1
     - 155.6 / 158.2
   * - r4, TT
     - 370.0 (same)
     - 240.7
     - 281.9
     - 252.9 to 370.0
     - 129.4
     - 117.5 / 124.0
   * - r4, FF
     - 337.7 (same)
     - 210.0
     - 249.6
     - 222.1 to 337.7
     - 127.7
     - 96.4 / 105.4
   * - b1, SS
     - 507.4 (tagtab ``g_bank[6]`` wclk)
     - 307.5
     - 352.4
     - 319.2 to 507.4
     - 199.9
     - 155.5 / 158.0
   * - b1, TT
     - 440.6 (``u_rx.completion_data[474]``)
     - 247.2
     - 287.9
     - 258.4 to 438.2
     - 193.4
     - 117.4 / 123.8
   * - b1, FF
     - 414.3 (same)
     - 216.2
     - 255.7
     - 227.3 to 409.7
     - 198.1
     - 96.3 / 105.3
   * - b4, SS
     - 481.1 (``g_queue[0].u_queue.read_pointer[0]``)
     - 309.2
     - 350.3
     - 320.8 to 431.4
     - 171.9
     - 155.5 / 158.1
   * - b4, TT
     - 415.7 (same)
     - 248.7
     - 286.4
     - 260.0 to 364.0
     - 167.0
     - 117.5 / 123.9
   * - b4, FF
     - 384.7 (same)
     - 217.5
     - 254.3
     - 228.9 to 331.6
     - 167.2
     - 96.3 / 105.4

* Every run misses insertion and skew at every corner on the guides; the
  exports stay in the band at SS (155.5 to 155.6 / 158.0 to 158.2 ps).
* r4's own tree reads 437.6 / 137.1 ps at SS on the guides, against 370.5
  / 63.2 ps on the placement estimate and 409.6 / 121.7 ps on the extracted
  SPEF.
* b1 is worse than r4 (507.4 ps): 37 split gates went on
  ``clknet_5_11_0_clock_trunk_net_0_regs`` and 28 on ``clknet_5_23_0``,
  nets above the leaves; the feed of tagtab ``g_bank[6]`` hangs below the
  latter. On the placement estimate b1 read 417.0 / 112.0 ps at SS.
* b4 is worse than r4 at the latest sink (481.1 against 437.6 ps at SS,
  skew 171.9 against 137.1 ps): the latest sink is an ungated flop whose
  leaf lies where 6 split gates went on ``clknet_leaf_57`` and 6 on
  ``clknet_5_13_0`` (r4 on ``build/groute1``: the same flop 428 ps).
  GATE SPLIT is therefore off by default. Clock-pin slew at TT on the
  guides was not counted for b4 (not run, time).

Hold and scan links at FF on the global route (scan_en free, before repair)
---------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold WNS (ps)
     - Hold-violating endpoints
     - SI pins failing hold
     - Links more than 20 ps apart (capture later)
     - Largest difference (ps)
   * - r4
     - -130.8
     - 7,439
     - 3,826
     - 1,511 (756)
     - 117.8
   * - rt (r4 tree, order by arrival)
     - -127.6
     - 6,692
     - 3,007
     - 621 (317)
     - 105.1
   * - rt2 (r4 tree, order by branch and arrival)
     - -125.1
     - 3,694
     - 262
     - 106 (50)
     - 123.6
   * - b1
     - -182.1
     - 7,086
     - 3,374
     - 490 (245)
     - 144.8
   * - b4
     - -163.0
     - 3,888
     - 273
     - 167 (87)
     - 141.3

* 21,242 links timed in every run (16 chains; 14 core of 1,416 to 1,417
  flops, 2 ring of 712, as flow/scan.tcl made them).
* Links joining different clock branches: 8,002 in r4's order, 290 in
  rt2's and 296 in b4's (the stage's own count). Link length: 33,392 um in
  r4's order, 37,985 um (rt), 51,723 um (rt2), 51,669 um (b4).
* The order by arrival alone (rt) used the tree stage's estimate (SS,
  clock wires as M5), which on the guides at FF misses the gated branches
  on the builder's macro tree (r4's worst SI link: 152 ps). The order by
  branch brings the SI hold misses from 3,826 to 262 on r4's tree, and the hold-violating endpoints from 7,439 to 3,694.
* Setup at SS on the guides (scan_en 0) came out worse with the new order:
  -726.1 ps (rt2) against -543.8 ps (r4). Worst path from
  ``g_queue[0].u_queue.read_pointer[0]``: its QN now drives 27.0 fF (347.4
  ps slew, 211.1 ps clock to QN) with a scan link to a far SI pin; the
  walk's last links in a chain are long. The repair stage's
  ``repair_design`` has to buffer these links; not run here.

Chain flush and checks
----------------------

* ``scripts/scan_flush`` (as ``make scan_flush`` calls it) on ``rt``'s
  netlist (r4's tree, chains stitched again, legalized;
  ``clockwork/rt/leg/okabena_flr.v``) with ``clockwork/rt/cts/chains.tsv``:
  SCAN FLUSH PASS, 16 chains, longest 1,417, every chain 0 wrong and 0
  unknown (841 s, 1 core).
* The same on b4's netlist and chain list (order by branch and arrival):
  SCAN FLUSH PASS, 16 chains, longest 1,417, every chain 0 wrong and 0
  unknown (1,152 s, 1 core; ``clockwork/b4/leg/okabena_flr.v``).
* Every new chain list against ``build/scan/chains.tsv``: same 16 chains,
  same flops per chain, same first and last flop, one domain per chain
  (``rt``, ``rt2``, ``b1``, ``b4``; a check in this session).
* ``scripts/clock_report.tcl`` with ``CLOCK_GRT=1`` on a database without
  guides (``build/cts/okabena_flr.odb``): ``CLOCK FAIL: no global route in
  the database: EST-0005``, exit 1.

Not run or not done
-------------------

* Timing repair (``flow/repair.tcl``) after any of these trees, so the hold
  buffer count itself (13,803 in r4) is not measured; the figures above
  are the endpoints and SI pins that fail before repair.
* The tree stage with the committed defaults (split 0, flavour 0,
  restitch 1) end to end: not run (no time). Its tree is r4's (the split
  and flavour code is skipped at 0); the chain order it writes is the one
  of ``rt2`` and b4 (same ``flow/restitch.tcl``, run inside the stage in
  b4).
* The flush on ``rt2``'s netlist; ``make clock_checks_fail`` with the new
  chain list; sign-off's ``clocks`` check and clock-pin slew at TT on any
  new tree.
* A tree that meets insertion and skew on the guides: none of the trials
  did. The leaf nets on M2 and M3 (global route's choice for leaf clock
  nets) and the register tree's 8 BUFx16f levels below the trunk remain;
  ``CTS_CLUSTER_DIAMETER`` is in the script and unmeasured.
* ``scripts/clock_report.tcl``'s global-route view uses ``setRC.tcl``, not
  the ``flow/grt_rc.tcl`` that the working copy of ``flow/groute.tcl`` now
  sources.
* ``doc/clocking.rst`` still names ``build/scan/chains.tsv`` as the list
  scan_flush reads; it is now ``$(CLOCK_BUILD)/cts/chains.tsv``.
