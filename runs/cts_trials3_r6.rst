Clock-tree trials t1 to t8 on run r6's scan database (cts_trials3)
==================================================================

Tree-stage trials on ``flow/cts.tcl`` against the specification's bounds
(Okabena-FLR requirements, Clocks and modes): insertion from ``u_pll/CLKOUT``
at most 350 ps, skew at most 80 ps, exports 150 +/- 20 ps, all at SS.
Scripts and diffs: ``runs/cts_trials3/`` (``README.txt`` lists them).
``flow/cts.tcl`` is not changed in the repository; the proposed change is
``runs/cts_trials3/cts_proposed.diff``.
Trials t7 and t8 (a second session, on ``flow/cts_chains.tcl``, which holds
t6) follow in section Trials t7 and t8; their proposed change is
``runs/cts_trials3/cts_chains_proposed.diff``.

Input
-----

* Scan database and chain list of run r6 (RTL 33edb50):
  ``/var/cache/okabena/build_r6n/scan/okabena_flr.odb`` and ``chains.tsv``,
  copied to ``/var/cache/okabena/ctsx/scan/``; each trial linked it in and
  did not remake it.
* Tree stage: ``make`` in a clone of the repository at 87411f5 (its
  ``flow/cts.tcl`` equals r6's), ``CLOCK_BUILD=/var/cache/okabena/ctsx/tN``,
  ``CTS_THREADS=4``, one OpenROAD session at a time (``run_trial.sh``).
* Judge: ``make clock_report_SS`` with ``CLOCK_REPORT_ODB`` on the trial's
  database: placement estimate, clock wires as M5.
* Global-route judge (r6 and t6): ``detailed_placement`` of the tree
  database (the repair stage's legalization, no timing repair), then
  ``flow/groute.tcl`` as the flow's first global route runs it (adjustment
  0.25, 4 threads), then ``clock_report_SS`` with ``CLOCK_REPORT_GRT=1``
  (``run_grt.sh``).
* Probe of each result (``probe.tcl``): arrival at every sink, each gate's
  flops (CLK arrival, mean, latest), and the latest and earliest sinks walked
  up to ``u_pll/CLKOUT`` with stage delay, slew, fanout, capacitance and net
  box. Stage delays quoted below are from it.
* Read: ``runs/cts_trials_a59baa2.rst``, ``runs/cts_trials2_a59baa2.rst``,
  ``runs/cts_clone_trial.rst``, ``runs/cts_fold.rst``, ``runs/clock_r5.rst``,
  ``doc/clocking.rst``, ``flow/cts.tcl``, ``flow/restitch.tcl``,
  ``flow/clock.mk``, ``flow/route.mk``, ``flow/groute.tcl``,
  ``scripts/clock_report.tcl``, ``signoff help closing`` (clock gates,
  trunks and fences; asap7).

Run r6's tree (reference)
-------------------------

* Placement estimate (r6's own report): max 424.5, min 315.9, mean 355.1,
  skew 108.6 ps; SRAM pins 335.8 to 387.9 ps; exports 150.7 / 168.6 ps.
* Probe: ungated flops 320.6 to 406.6 ps (10,759); the 12 gates of 655 to
  671 flops have their CLK at 208.2 to 261.2 ps and their flops up to
  424.5 ps.
* Latest gated path: builder macro tree (clusters of 4 over 168 um)
  ``clkbuf_1_0_0`` 69.2 ps (7 loads, 210 um box), ``clkbuf_leaf_4`` 50.6 ps
  (140 um box), ``_186976_`` CLK at 261.2 ps, then 4 levels below the gate,
  ``clkbuf_2_3__f__101447_`` 57.9 ps (9 loads, 148 um box).
* Latest ungated path (406.6 ps): ``clkbuf_6_39__f_clock_trunk_net_0_regs``
  at 20.8 222.4 um drives 9 leaves in the row between the columns' macros
  (y 196 to 207 um), up to 129 um away (81.8 ps).
* ``clkbuf_regs_1_`` (29.1 ps) sits ahead of every ungated flop and SRAM:
  the tap held one non-register sink besides the gates, ``_187013_``, a
  buffer left driving nothing by the export step, so the builder split the
  tap into a macro tree and a register tree.
* Global route (this session, same method as t6): max 452.1, min 316.3,
  mean 370.1, skew 135.8 ps; SRAM pins 343.8 to 430.0 ps; exports 156.0 /
  158.3 ps; 16,135 sinks above 350 ps.

Trials
------

t1: gates off the macro tree, on chains of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause addressed: r6's latest gated path, the macro tree's 50 to 70 ps
  stages ahead of the big gates; r6's latest ungated path, the row between
  the macros fed from 110 um away.
* Change: every gate's CLK off the tap before the tree (gated nets stay in
  ``-clk_nets``); after the tree the gates, grouped within 20 um, get BUFx24
  chains from ``clock_ne_root``; each gate gets BUFx16f delay buffers to
  the main tree's mean (aimed at its latest flop minus 25 ps where its flops
  spread more). The MID tap takes the row between the columns' macros.
* Result: max 447.1 ps (``u_dpath.u_rx.s3_handle[2]``, behind
  ``_186984_``), min 298.5 ps (``u_dpath.u_tx.u_buffer.entry[1026]``,
  behind ``_186973_``), mean 347.5, skew 148.6 ps; SRAM pins 322.7 to
  366.3 ps; exports 150.7 / 168.6 ps.
* Read from the paths: the chain's only buffer stood at the chain's start,
  so ``clock_gate_6_0`` drove 130 um into 8 gates' delay buffers (130.6 ps,
  325 ps of slew); the balance read every gate after editing its
  neighbours on the same net, where the timer saw no wire (``_186984_``
  read 144 ps early, got 8 buffers, and its flops came at 444.5 ps mean).
  ``clkbuf_regs_1_`` was still there (the dead ``_187013_``).

t2: chain ends, balance order, dead buffer, gate parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Causes addressed: t1's three findings; t1's earliest path (``_186973_``:
  its flops spread 60 ps, a 655-flop gate over 50 to 104 by 39 to 202 um).
* Change: a chain has a buffer at each end (none ends on several loads);
  every gate is read before any is changed, two passes; buffers that drive
  nothing come off the core clock before the tree; gates of 100 flops or
  more cut by region (south band in three, west strip, MID and NE in thirds
  of the column height; parts under 16 flops join the nearest), each part
  ``ICGx2_ASAP7_75t_SL`` at its flops' centre; one chain a region from a
  gate root BUFx24 on ``clock_ne_root``'s net.
* Result: max 423.2 ps (``u_dpath.u_rx_buffer.entry[1769]``, behind
  ``_186990_``, NE3), min 300.7 ps (``u_dpath.u_rx.completion_data[241]``,
  ungated), mean 330.5, skew 122.5 ps; SRAM pins 306.0 to 349.6 ps; exports
  150.7 / 168.6 ps. 13 gates cut into 45 more; ``clkbuf_regs_1_`` gone, the
  main tree's mean 22 ps earlier.
* Read from the paths: the NE3 gate chain (gate root 30.9 ps, 4 x BUFx24
  over 318 um, 184 ps, end stage 41.7 ps into 8 gates) put CLK at 319.3 ps;
  the NE3 part of ``_186990_`` (304 flops) took 104 ps below its CLK (three
  levels).

t3: smaller parts, far chains without the gate root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause addressed: t2's latest path (gate root stage and three levels below
  the NE3 gate).
* Change: parts over 150 flops halved across their longer side; chains
  longer than 200 um on the first trunk net, without the gate root.
* Result: max 400.0 ps (``u_dpath.u_rx.u_queue.slot[2][100]``, behind the
  NE3 part of ``_187008_``), min 304.9 ps
  (``u_dpath.u_rx.completion_data[241]``), mean 326.5, skew 95.2 ps; SRAM
  pins 310.2 to 353.8 ps; exports 150.7 / 168.6 ps.
* Read from the paths: the NE3 chain end drove 14 gates over 69 um
  (51.5 ps); a 119-flop part still got three levels (93 ps below CLK).

t4: parts of 80, two chains for crowded regions, BUFx16f chains, SRAM feeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause addressed: t3's latest path (end stage, three levels); t3's latest
  SRAM pin (``clock_feed_1`` chosen on stale readings).
* Change: parts of at most 80 flops; a region of more than 8 gates gets two
  chains; chain cell BUFx16f every 90 um (was BUFx24 every 140 um); SRAM
  feeds chosen in two passes, each read before any move.
* Result: max 376.0 ps (``u_dpath.u_rx_buffer.out_queue[5]``, behind
  ``_186972_``), min 305.1 ps (``u_dpath.u_cplbuf.stage_data[274]``, MID
  strip), mean 322.4, skew 70.9 ps; SRAM pins 312.0 to 357.0 ps; exports
  150.7 / 168.6 ps. Only NE3 gated flops above 350 ps.
* Read from the paths: ``_186972_`` (ICGx1 RVT, 22 flops) took 38.6 ps; the
  first trunk buffer carried 9 chain heads (34.7 ps against 30.3 ps
  alone); ``clock_feed_1`` hung 25 ps of wire below its net's driver, which
  the choice did not count. BUFx16f at 84 um took 42 to 47 ps a stage
  (0.55 ps/um; BUFx24 at 107 um in t3: 0.58 ps/um).

t5: chain sources by distance, ICGx2 for every chain-fed gate, feed delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause addressed: t4's latest path and latest SRAM pin.
* Change: chains to 200 um on the gate root, 200 to 290 um on
  ``clock_ne_root``'s net, beyond 290 um on the first trunk net with at
  most 4 gates a chain (others 8, halving until met); every chain-fed gate
  ``ICGx2_ASAP7_75t_SL``; a feed's own delay measured from its net's
  driver.
* Result: max 353.7 ps (``u_dpath.u_rx_buffer.entry[1201]``, behind the
  NE3 part of ``_186975_``), min 298.4 ps (SRAM
  ``g_group[0].g_macro[3]``), mean 321.2, skew 55.2 ps; SRAM pins 298.4 to
  341.4 ps; exports 150.7 / 168.6 ps. 229 flops above 350 ps, all behind
  three NE3 gates (350.8 to 353.7 ps).
* Read from the path: chain ``clock_gate_NE3_6`` (5 x BUFx16f, 348 um) put
  the gates' CLK at 285.6 ps. Scratch measurement on this database
  (``chain_probe.tcl``, the three gates moved to a chain built in the
  session, nothing written), gates' CLK: 5 x BUFx16f 287.0, 6 x INVx11
  274.3, 8 x INVx11 270.1, 8 x INVx8 264.5, 10 x INVx8 268.4, 6 x INVx8
  269.8, 8 x INVx6 269.7, 5 x BUFx24 311.7, 6 x BUFx16f 290.9 ps.

t6: inverter chains beyond 200 um (best)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause addressed: t5's latest path (NE3 gate chain).
* Change: chains beyond 200 um are INVx8 SLVT, an even count, one every
  50 um at most.
* Result (placement estimate): max 349.3 ps
  (``u_dpath.u_rx.s2_header[116]``, ungated, NE3 strip), min 306.3 ps
  (``u_dpath.u_cplbuf.stage_data[274]``, MID strip), mean 324.5, skew
  43.0 ps; SRAM pins 307.9 to 345.9 ps; exports 150.7 / 168.6 ps;
  ``CLOCK PASS``. Gated flops 309.9 to 341.1 ps, ungated 306.3 to 349.3 ps.
* Latest sink path, placement estimate (stage = arrival at the next pin
  minus arrival at the cell's input)::

    u_clkrst.u_core_mux/_4_        AO21x2_SL     out  31.9 ps   51.3  50.6 um
    clock_ne_root                  BUFx16f_SL    out  69.0 ps   stage 38.1, 13 loads, 36.0 fF
    clock_NE3_0 .. clock_NE3_3     BUFx16f_SL    4 stages of 82 to 84 um, 40.3 to 45.8 ps each
    clkbuf_0_clock_NE3_net_3       BUFx16f_SL    in 244.7  out 272.8 ps  167.9 260.3 um
    clkbuf_2_2__f_clock_NE3_net_3  BUFx16f_SL    stage 42.3 ps, 14 loads, 38.1 fF
    clkbuf_leaf_13_clock_NE3_net_3 BUFx16f_SL    out 348.8 ps
    u_dpath.u_rx.s2_header[116] CLK                  349.3 ps   151.6 287.3 um

* The NE3 strip lost 7 ps against t5: the far inverter chains' heads on
  ``clock_ne_root`` (13 loads, 36.0 fF, 38.1 ps; 31 ps in t5).

Figures at SS, placement estimate
---------------------------------

.. list-table:: Figures in ps; bounds 350 (insertion), 80 (skew), 150 +/- 20 (exports)
   :header-rows: 1

   * - Trial
     - Max
     - Min
     - Mean
     - Skew
     - SRAM pins
     - Exports W / E
     - Buffers on the way
   * - r6
     - 424.5
     - 315.9
     - 355.1
     - 108.6
     - 335.8-387.9
     - 150.7 / 168.6
     - 2,279
   * - t1
     - 447.1
     - 298.5
     - 347.5
     - 148.6
     - 322.7-366.3
     - 150.7 / 168.6
     - 2,473
   * - t2
     - 423.2
     - 300.7
     - 330.5
     - 122.5
     - 306.0-349.6
     - 150.7 / 168.6
     - 2,848
   * - t3
     - 400.0
     - 304.9
     - 326.5
     - 95.2
     - 310.2-353.8
     - 150.7 / 168.6
     - 3,266
   * - t4
     - 376.0
     - 305.1
     - 322.4
     - 70.9
     - 312.0-357.0
     - 150.7 / 168.6
     - 3,576
   * - t5
     - 353.7
     - 298.4
     - 321.2
     - 55.2
     - 298.4-341.4
     - 150.7 / 168.6
     - 3,658
   * - t6
     - 349.3
     - 306.3
     - 324.5
     - 43.0
     - 307.9-345.9
     - 150.7 / 168.6
     - 3,698

Global route, r6 and t6
-----------------------

.. list-table:: SS, ``CLOCK_REPORT_GRT=1`` on ``flow/groute.tcl``'s guides (overflow 0 in both)
   :header-rows: 1

   * - Figure
     - r6
     - t6
   * - Insertion max (sink)
     - 452.1 (``u_dpath.u_rx_buffer.out_data[136]``)
     - 429.5 (SRAM ``g_group[0].g_macro[0]`` clk)
   * - Insertion min
     - 316.3
     - 291.1
   * - Insertion mean
     - 370.1
     - 332.6
   * - Skew
     - 135.8
     - 138.4
   * - SRAM pins
     - 343.8-430.0
     - 303.7-429.5
   * - Exports W / E
     - 156.0 / 158.3
     - 155.5 / 157.2
   * - Sinks above 350 ps
     - 16,135
     - 1,202
   * - Gated flops
     - 329.4-435.0, mean 387.2
     - 291.1-349.7, mean 325.5
   * - Main register tree (ungated, tap)
     - 345.3-452.1, mean 361.7
     - 323.5-424.0, mean 343.2
   * - NE3 strip
     - 316.3-340.8
     - 325.6-350.9
   * - Setup WNS before repair (route.rpt, scan_en 0)
     - -336.5 (``clone_1__186972_/ENA``)
     - -385.8 (``_186990__part_8/ENA``)

* t6 misses on the guides: 1,202 sinks above 350 ps, all on the builder's
  main register tree and its SRAM feeds; 1,067 of them at x below 50 um and
  y 150 to 291 um (the west strip).
* Latest on the guides (t6): ``clock_trunk_0`` 72.3 ps (7 loads, 47.5 fF:
  the trunk wire and the heads of the six NE3 chains),
  ``clkbuf_3_4_0`` 47.1 ps, ``clkbuf_6_39__f`` 66.9 ps (legalized to 17.4
  182.9 um, 8 loads over 58 um), ``clock_feed_18`` 40.2 ps to 429.5 ps.
  The same branch feeds ``clkbuf_leaf_94`` to ``_101`` (417.2 to
  424.0 ps).
* Gate chains and strips hold on the guides: gated flops at most 349.7 ps,
  NE1, NE2, MID strips at most 335.4 ps, NE3 strip 350.9 ps.

Best trial and the change
-------------------------

* Best: t6. Placement estimate: max 349.3, min 306.3, skew 43.0 ps, SRAM
  pins 307.9 to 345.9 ps, exports 150.7 / 168.6 ps, ``CLOCK PASS``. Global
  route: max 429.5, skew 138.4 ps, ``CLOCK FAIL``.
* Proposed change: ``runs/cts_trials3/cts_proposed.diff`` (t6 as run; only
  comments differ from ``t6.diff``), in ``flow/cts.tcl``:

  - SETTINGS: ``chain_buffer`` BUFx16f every ``strip_step`` 90 um;
    ``gate_spread`` 25 ps, ``gate_delay_step`` 18 ps; ``gate_part_min`` 16,
    ``gate_part_max`` 80; ``gate_far_chain`` 200 um, ``gate_farthest_chain``
    290 um, ``gate_region_max`` 8, ``gate_farthest_max`` 4;
    ``far_chain_cell`` INVx8, ``far_chain_step`` 50 um.
  - DEAD BUFFERS: a buffer on the core clock that drives nothing is removed
    before the tree (``_187013_`` on r6; no ``clkbuf_regs_1_`` after it).
  - STRIPS: MID takes the row between the columns' macros.
  - REGIONS and GATE PARTS: gates of 100 flops or more cut by region and to
    at most 80 flops a part; each part an ``ICGx2_ASAP7_75t_SL`` with the
    original's ENA and SE. t6: 13 gates cut into 138 more.
  - GATES OFF THE TAP: all 187 tap gates come off before the builder and
    become ``ICGx2_ASAP7_75t_SL``.
  - GATE CHAINS: 36 chains by region and distance, 166 chain cells, 6.6 mm
    of chain path.
  - SRAM feeds: two passes, own delay from the net's driver.
  - GATE BALANCE (replaces CLOCK GATES): every gate read before any change,
    two passes; t6: 440 BUFx16f delay buffers.
* ``cts.rpt`` does not yet list the parts, chains or gate delay buffers;
  the log (``CTS: gate chain``, ``CTS: gate ... pass``) does.
* The change does not meet the bounds on the global route. The next change
  the guides call for is the west strip on taps of its own (thirds of the
  column height, as NE), so that the builder's main tree covers the south
  band only, and the six NE3 chain heads off ``clock_trunk_0``; neither
  was run.

Hold, setup and routing
-----------------------

* Gated branches against the register tree: placement estimate, gated
  309.9 to 341.1 ps, ungated 306.3 to 349.3 ps; guides, gated mean
  325.5 ps against the main tree's 343.2 ps, and the west strip's flops
  up to 424.0 ps beside gated flops near 330 ps (hold at FF across those
  links).
* Common clock path: a chain-fed gate shares only the mux with the register
  tree (r6: the trunk and the builder's root too); up to 8 INVx8 or 5
  BUFx16f chain cells and up to 6 delay buffers per gate lie outside
  the common path, so OCV derates and CRPR count against setup and hold
  between gated and ungated flops more than in r6. Not measured.
* Scan: ``flow/restitch.tcl`` saw 187 gate branches: links across branches
  8,373 before, 549 after (r6: 302 after), 13 links with arrivals more than
  20 ps apart (r6: 132).
* Gate enables: each part gate adds a load to its enable net spread over the
  die; on the guides before repair ``_102813_`` (OR3x1 RVT) drives 10 part
  gates of ``_186990_``, 53.4 fF, 281.6 ps, and the worst setup endpoint is
  ``_186990__part_8/ENA`` (-385.8 ps, r6 -336.5 ps at
  ``clone_1__186972_/ENA``). The repair stage must buffer these nets.
* Routing: 36 chains start beside the mux (53 52 um); those going east run
  along y 52 um before turning north, double spacing on M5 to M7 on every
  chain net that drives a cell. t6's global route: overflow 0, M2 40.9%,
  M3 52.9%, M4 32.0%, M5 32.2%, M6 24.7%, M7 10.8%.
* Legalization of t6 (``detailed_placement``): 120,241 cells, largest move
  16.5 um, HPWL +0.3%. The delay buffers are stacked 0.3 um apart beside
  each gate until then.
* Exports: 150.7 / 168.6 ps on the estimate, 155.5 / 157.2 ps on the guides;
  ``clk_out_e`` keeps 1.4 ps of band on the estimate, and the mux's load is
  unchanged (5.70 fF against 5.75 fF).

Wall times
----------

* Tree stage (export search included, 4 threads): t1 621 s, t2 682 s, t3
  610 s, t4 521 s, t5 576 s, t6 628 s.
* Judge (``clock_report_SS``): 16 to 22 s a trial; probe 21 to 26 s.
* Global-route judge: t6 legalize 13 s, global route 192 s, judge 39 s;
  r6 9 s, 195 s, 25 s. Setup check on each guide database about 60 s.
* Chain measurement on t5 (``chain_probe.tcl``): three sessions of about
  40 s.

Not run
-------

* A seventh trial (the west strip on its own taps, NE3 chains off the first
  trunk buffer): limit of 6 trials.
* TT and FF corners; the extracted SPEF; the repair stage, hold repair and
  hold buffer count after any trial; ``make clock_checks_fail``;
  ``scan_flush`` on a trial's netlist; sign-off.
* The global-route judge of t1 to t5; CLOCK_REPORT_GRT on a database routed
  after timing repair.
* Gating check of the part gates (each part's ENA and SE nets against the
  original's): done by construction in the script, not by a separate check
  such as ``runs/cts_clone/check_gating.tcl``.
* Area and power of the added cells (138 part gates, 166 chain cells, 440
  delay buffers): not measured.

Trials t7 and t8 (second session)
---------------------------------

Same input, method and judges as t1 to t6 (section Input): ``run_trial.sh``,
``run_grt.sh`` and ``run_probe.sh`` on the clone, ``flow/cts.tcl`` of the
clone replaced by the trial's script, ``CLOCK_BUILD=/var/cache/okabena/ctsx/tN``,
4 threads, one OpenROAD session at a time. Each trial starts from
``flow/cts_chains.tcl`` as in the repository (t6 with comments changed).
Diffs against ``flow/cts_chains.tcl``: ``runs/cts_trials3/t7.diff``,
``t8.diff``; proposed change: ``runs/cts_trials3/cts_chains_proposed.diff``.
Sink groups, scan-link spread and gated-against-ungated spread were read from
the probes' ``sinks.tsv`` and the trial's ``cts/chains.tsv`` by
``sink_groups.py``, ``link_spread.py`` and ``region_spread.py`` (build folder
``/var/cache/okabena/ctsx/tools``; not in the repository).

Read first: t6's global-route paths (``probe_grt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Latest (429.5 ps, SRAM ``g_group[0].g_macro[0]``): mux 34.0 ps;
  ``clock_trunk_0`` 72.3 ps (7 loads, 47.47 fF, 142.1 um box: the trunk
  wire to the builder's root at 98.5 145.7 um and six NE3 chain heads);
  seven builder stages down to ``clkbuf_6_39__f`` (17.4 182.9 um, 66.9 ps,
  8 loads, 57.7 um box); ``clock_feed_18`` 40.2 ps.
* Earliest (291.1 ps, ``u_dpath.u_rx_buffer.entry[1697]``, behind
  ``_186990__part_8``, MID1): ``clock_ne_root``, ``clock_gate_root``, three
  BUFx16f of chain ``MID1_4``, gate CLK at 221.2 ps, two levels below it.
* Groups on the guides: main tree west strip (x < 56.9 um) 323.5 to
  424.0 ps, mean 347.5 (3,398 flops); south band 326.7 to 350.7 ps; gated
  291.1 to 349.7 ps.

t7: west strip on taps of its own, far root for the NE3 gate chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause addressed: t6's latest path on the guides (``clock_trunk_0`` 72.3 ps
  with the tap's 142 um trunk wire and six NE3 chain heads; the main tree's
  west-strip branches, 1,067 of the 1,202 sinks above 350 ps).
* Change:

  - STRIPS: the tap's registers at x < 56.9 um north of the columns' south
    edge leave the tap as NW1, NW2, NW3 (thirds of the column height, as
    NE): 1,039, 1,369 and 990 registers, chains of 2, 2 and 3 BUFx16f over
    114.7, 173.2 and 233.7 um. The tap's builder tree holds the south band
    only (4,794 flops).
  - ``clock_far_root`` (BUFx24) on the mux output beside
    ``clock_ne_root``: drives the three NW strip chains and the six NE3 gate
    chains (9 loads); ``clock_trunk_0`` drives the builder's root only.
  - STRIP BALANCE: aim = the tap tree's mean, or the latest strip's mean less
    ``main_lead`` (25 ps) where later; an early tap tree gets BUFx16f delay
    buffers between the tap and the builder's root (``clock_main_delay_N``);
    strips and gates are balanced to the aim.

* Balance (log): south band 240.6 ps against an aim of 329.8 ps (NE3 strip
  354.8 ps less 25): 5 tap-tree delay buffers (4 + 1); NW1 238.8 ps, 5 strip
  delay buffers; strip delay buffers 11 (t6: 5); gate delay buffers 276
  (t6: 440).
* Result, placement estimate: max 356.8 ps (``u_dpath.u_rx.s2_header[116]``,
  NE3 strip), min 295.9 ps (SRAM ``u_tagtab.g_bank[0]`` rclk), mean 318.1,
  skew 60.9 ps; SRAM pins 295.9 to 336.6 ps; exports 157.3 / 175.7 ps
  (``clk_out_e`` out of band); ``CLOCK FAIL``. 256 sinks above 350 ps, all
  NE3 strip (342.1 to 356.8 ps).
* Result, global route: max 361.6 ps (SRAM ``u_tagtab.g_bank[2]`` wclk),
  min 297.4 ps (``u_dpath.u_rx.u_queue.slot[2][645]``, behind
  ``_187008__part_8``), mean 322.8, skew 64.1 ps; SRAM pins 299.2 to
  361.6 ps; exports 162.2 / 165.2 ps; ``CLOCK FAIL``. 265 sinks above
  350 ps: NW3 strip 144 (to 355.6), NE3 strip 112 (to 358.4), gated 7 (to
  352.3, ``_186975__part_9``), SRAM pins 2.
* Latest sink path, global route (stage = arrival at the next pin minus
  arrival at the cell's input)::

    u_clkrst.u_core_mux/_4_          AO21x2_SL    out  40.3 ps   stage 40.5, 5 loads, 8.42 fF
    clock_far_root                   BUFx24_SL    out  77.8 ps   stage 42.2, 9 loads, 27.67 fF
    clock_NW3_0 .. clock_NW3_2       BUFx16f_SL   3 stages of 80 to 89 um, 36.8 to 42.1 ps each
    clkbuf_0_clock_NW3_net_2         BUFx16f_SL   in 201.3  out 228.2 ps   39.6 259.6 um
    clkbuf_2_2_0_clock_NW3_net_2     BUFx16f_SL   stage 22.5 ps
    clkbuf_3_4__f_clock_NW3_net_2    BUFx16f_SL   stage 57.7 ps, 9 loads, 34.20 fF, 59.0 um box
    clock_feed_6                     BUFx16f_SL   stage 48.2 ps, 2 pins, 50.64 fF
    u_tagtab.g_bank[2] wclk                                 361.6 ps   17.4 260.7 um

* Read from the paths: the mux's fifth load (``clock_far_root``, 2.35 fF)
  took its stage from 34.0 to 40.3 ps on the guides (output at 31.9 and
  37.7 ps on the estimate), on every sink and both exports; with it the NE3 strip
  came 8.4 ps later than t6 on the estimate (346.6 to 355.0 ps mean in the
  balance), which set the aim. 247 of the 265 sinks above 350 ps lie within
  6.3 ps of it.

t8: first trunk buffer off the mux
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause addressed: t7's mux stage (five loads, 8.42 fF, 40.3 ps on the
  guides) and ``clk_out_e`` at 175.7 ps on the estimate.
* Change (on t7): after the builder, ``clock_trunk_0``'s input moves from the
  mux output to ``clock_gate_root``'s net; the mux drives four loads again
  (``clock_ne_root``, ``clock_far_root``, two export chains). The tap's tree
  is then three stages from the mux (mux, ``clock_ne_root``,
  ``clock_gate_root``, ``clock_trunk_0``).
* Balance (log): south band 318.4 ps against an aim of 322.5 ps (NE3 strip
  347.5 ps less 25): no tap-tree delay buffers; strip delay buffers 11; gate
  delay buffers 295.
* Result, placement estimate: max 350.3 ps (``u_dpath.u_rx.s2_header[116]``,
  NE3 strip), min 287.1 ps (SRAM ``u_tagtab.g_bank[3]`` rclk), mean 313.0,
  skew 63.2 ps; SRAM pins 287.1 to 335.9 ps; exports 151.5 / 169.4 ps;
  ``CLOCK FAIL`` (0.3 ps). 19 sinks above 350 ps, all NE3 strip. Gated
  299.9 to 343.4 ps; tap tree (south band) 292.3 to 326.0 ps.
* Result, global route: max 356.6 ps (SRAM ``u_tagtab.g_bank[2]`` wclk),
  min 290.1 ps (SRAM ``u_tagtab.g_bank[3]`` wclk), mean 318.2, skew
  66.5 ps; SRAM pins 290.1 to 356.6 ps; exports 156.9 / 158.4 ps;
  ``CLOCK FAIL``. 25 sinks above 350 ps: NE3 strip 23 (350.1 to 352.4 ps,
  behind ``clkbuf_leaf_13`` and ``_14_clock_NE3_net_3``), the two clock
  pins of ``u_tagtab.g_bank[2]`` (356.5, 356.6 ps).
* Latest sink path, global route::

    u_clkrst.u_core_mux/_4_          AO21x2_SL    out  34.9 ps   stage 34.9, 4 loads, 6.55 fF
    clock_far_root                   BUFx24_SL    out  70.3 ps   stage 40.5, 9 loads, 27.67 fF
    clock_NW3_0 .. clock_NW3_2       BUFx16f_SL   3 stages of 80 to 89 um, 36.7 to 41.5 ps each
    clkbuf_0_clock_NW3_net_2         BUFx16f_SL   in 193.1  out 219.9 ps   39.6 259.6 um
    clkbuf_2_2_0_clock_NW3_net_2     BUFx16f_SL   stage 25.1 ps
    clkbuf_3_4__f_clock_NW3_net_2    BUFx16f_SL   stage 58.5 ps, 9 loads, 34.00 fF, 59.0 um box
    clock_feed_6                     BUFx16f_SL   stage 48.1 ps, 2 pins, 50.64 fF
    u_tagtab.g_bank[2] wclk                                 356.6 ps   17.4 260.7 um

* Latest flop on the guides (352.4 ps, ``u_dpath.u_rx.s3_header[68]``):
  ``clock_ne_root`` 41.0 ps (13 loads, 37.79 fF), ``clock_NE3_0`` to ``_3``
  38.2 to 40.9 ps each (82 to 84 um), ``clkbuf_0_clock_NE3_net_3`` 36.7 ps,
  ``clkbuf_2_2__f_clock_NE3_net_3`` 50.2 ps (14 loads, 38.39 fF),
  ``clkbuf_leaf_14_clock_NE3_net_3`` 31.9 ps.
* Earliest on the guides (290.1 ps): ``u_tagtab.g_bank[3]``, same NW3 tree,
  ``clock_feed_5`` hung on ``clkbuf_2_2_0``'s net (37.8 ps): the two tagtab
  feeds in NW3 give both ends of the skew (66.5 ps).
* Mux stage back to 34.9 ps on the guides (t6 34.0, t7 40.3).

Figures at SS, t6 to t8
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Placement estimate, ps; bounds 350 (insertion), 80 (skew), 150 +/- 20 (exports)
   :header-rows: 1

   * - Trial
     - Max
     - Min
     - Mean
     - Skew
     - SRAM pins
     - Exports W / E
     - Buffers on the way
   * - t6
     - 349.3
     - 306.3
     - 324.5
     - 43.0
     - 307.9-345.9
     - 150.7 / 168.6
     - 3,698
   * - t7
     - 356.8
     - 295.9
     - 318.1
     - 60.9
     - 295.9-336.6
     - 157.3 / 175.7
     - 3,534
   * - t8
     - 350.3
     - 287.1
     - 313.0
     - 63.2
     - 287.1-335.9
     - 151.5 / 169.4
     - 3,550

.. list-table:: Global route, ``CLOCK_REPORT_GRT=1`` on ``flow/groute.tcl``'s guides (overflow 0 in each)
   :header-rows: 1

   * - Figure
     - t6
     - t7
     - t8
   * - Insertion max
     - 429.5
     - 361.6
     - 356.6
   * - Insertion min
     - 291.1
     - 297.4
     - 290.1
   * - Insertion mean
     - 332.6
     - 322.8
     - 318.2
   * - Skew
     - 138.4
     - 64.1
     - 66.5
   * - SRAM pins
     - 303.7-429.5
     - 299.2-361.6
     - 290.1-356.6
   * - Exports W / E
     - 155.5 / 157.2
     - 162.2 / 165.2
     - 156.9 / 158.4
   * - Sinks above 350 ps
     - 1,202
     - 265
     - 25
   * - Gated flops
     - 291.1-349.7
     - 297.4-352.3
     - 291.9-347.4
   * - Tap tree (ungated)
     - 323.5-424.0
     - 308.0-344.0
     - 306.1-342.6
   * - NW strips
     - on the tap
     - 306.2-355.6
     - 296.6-346.5
   * - NE3 strip
     - 325.6-350.9
     - 333.6-358.4
     - 327.3-352.4
   * - Mux stage
     - 34.0
     - 40.3
     - 34.9
   * - Setup WNS before repair (route.rpt, scan_en 0)
     - -385.8
     - -334.6
     - -328.4

* Global route use (t8): M2 41.0%, M3 52.9%, M4 32.3%, M5 32.5%, M6 24.4%,
  M7 11.1% (t6: 40.9, 52.9, 32.0, 32.2, 24.7, 10.8). Legalization: largest
  move 16.5 um in both trials, HPWL +0%.
* Worst setup endpoint on t8's guides (``setup_check.tcl``, scan_en 0):
  ``_186990__part_8/ENA`` -328.4 ps, then ``_186976__part_5/ENA`` and
  ``_186976__part_12/ENA`` -311.7 and -311.5 ps: part-gate enables, as in
  t6 (-385.8 ps at ``_186990__part_8/ENA``); the repair stage must buffer
  them.

Hold risk
~~~~~~~~~

* Scan links (consecutive flops of a chain in the trial's ``chains.tsv``,
  core domain, 20,186 links with both arrivals; the ring domain is not in
  the probe):

  - t6: estimate 9 links more than 20 ps apart (max 30.7 ps); guides 54,
    13 over 40 ps, max 103.9 ps.
  - t7: estimate 22 (max 41.2 ps); guides 47, 1 over 40 ps, max 46.8 ps.
  - t8: estimate 20 (max 37.2 ps); guides 43, 1 over 40 ps, max 46.6 ps;
    86 links between a gated and an ungated flop, 23 of them more than
    20 ps apart on the guides (max 38.1 ps).
  - ``flow/restitch.tcl``'s own count (estimate, 20 ps): t6 13, t7 26,
    t8 24 links after restitching; links across branches 549, 556, 552.

* Gated against ungated flops by region (guides, mean of the ungated minus
  mean of the gated; widest = latest of one kind minus earliest of the
  other in the region): t8 NE3 +24.8 ps (widest 58.3 ps), NW3 +17.4 ps
  (43.9), S3 +11.9 ps (37.4), others -2.5 to +9.6 ps; t6 NW2 +37.6 ps
  (widest 111.3 ps), NW3 +35.5 ps (62.1).
* Common clock path in t8: the tap tree and the 22 near gate chains share
  the mux, ``clock_ne_root`` and ``clock_gate_root``; NE and MID strips
  share the mux and ``clock_ne_root`` with them; NW strips and the NE3 gate
  chains share only the mux with the tap tree (t6: the tap tree shared the
  mux with every chain, and ``clock_trunk_0`` with the NE3 gate chains).
  CRPR and OCV derates not measured.
* Hold at FF, hold repair and its buffer count: not run.

Best trial and the change (t7, t8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Best: t8. Placement estimate 350.3 / 63.2 ps, ``CLOCK FAIL`` by 0.3 ps
  (NE3 strip); global route 356.6 / 66.5 ps, ``CLOCK FAIL`` by 6.6 ps
  (25 sinks above 350 ps); exports in band on both.
* Proposed change: ``runs/cts_trials3/cts_chains_proposed.diff`` against
  ``flow/cts_chains.tcl`` (t8 as run; only comments differ from
  ``t8.diff``): west strip on three taps of its own; ``clock_far_root`` on
  the mux for the NW strip chains and the NE3 gate chains;
  ``clock_trunk_0`` on ``clock_gate_root``'s net after the builder; STRIP
  BALANCE aims at the tap tree's mean or the latest strip's mean less
  ``main_lead`` (25 ps), with tap-tree delay buffers; ``cts.rpt`` lists the
  tap-tree delay buffers.
* The change does not meet the insertion bound at SS on either judge. Causes
  the t8 guides name, neither run:

  - NE3 strip: 4 x BUFx16f over 328 um from ``clock_ne_root`` (13 loads,
    41.0 ps) and ``clkbuf_2_2__f_clock_NE3_net_3`` (14 loads, 50.2 ps): 23
    flops at 350.1 to 352.4 ps; it also sets the aim (NE3 mean less 25 ps).
  - ``u_tagtab.g_bank[2]``'s feed: chosen on the estimate 10 ps off the
    mean, hung below ``clkbuf_3_4__f_clock_NW3_net_2`` (58.5 ps on the
    guides, 9 loads over 59 um) and driving two pins (50.6 fF, 48.1 ps):
    356.6 ps; ``g_bank[3]`` in the same tree at 290.1 ps.

* The tap tree in t8 sits at 318.4 ps on the estimate with no delay
  buffers: a faster NE3 lowers the aim only to about 318 ps unless the
  trunk goes back to an earlier net.

Wall times (t7, t8)
~~~~~~~~~~~~~~~~~~~

* Tree stage (export search included, 4 threads): t7 601 s, t8 636 s; judge
  21 s, 19 s.
* Global-route judge: t7 legalize 10 s, global route 224 s, judge 27 s; t8
  9 s, 290 s, 33 s. Probes: t7 23 s (estimate), 31 s (guides); t8 30 s,
  44 s. Other OpenROAD jobs ran on the machine meanwhile.

Not run (t7, t8)
~~~~~~~~~~~~~~~~

* A ninth trial (NE3 strip chain and the tagtab feed choice): limit of two
  trials in this session.
* TT and FF corners; extracted SPEF; the repair stage, hold repair and hold
  buffer count; ``make clock_checks_fail``; ``scan_flush`` on a trial's
  netlist; sign-off.
* ``setup_check.tcl`` on t7's guides; setup WNS from ``route.rpt`` only.
* Gating check of the part gates; area and power of the added cells (t8
  against t6: 7 NW strip chain buffers and the far root added; 11 strip
  delay buffers against 5; 295 gate delay buffers against 440).
