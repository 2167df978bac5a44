Clock tree t11 in flow/cts.tcl (cts_fold, 2026-12-21)
======================================================

Kept in ``runs/cts_fold/``: ``run_cts.sh``, ``run_report.sh``,
``judge_when_free.sh``, ``edge_check.tcl``, ``macros_query.tcl``. Logs,
reports and the database stay in ``/var/cache/okabena/cts_fold/``.
``flow/cts.tcl`` is changed in the working tree, not committed.

Read
----

* ``runs/cts_trials2_a59baa2.rst``, ``runs/cts_clone_trial.rst``.
* ``runs/cts_trials2/``: ``cts_best.tcl`` (t11), ``cts_best.diff``,
  ``env_t7.sh``, ``env_t11.sh``, ``run_cts.sh``, ``run_report.sh``.
* ``env_t10.sh`` is not committed; read from the scratch folder
  ``/var/cache/okabena/cts_trials/env_t10.sh``: sources ``env_t7.sh``, sets
  ``TRIAL_NE=1 TRIAL_NE_CHAIN=BUF``. No reconstruction needed.
* t11's settings, whole chain: ``TRIAL_EXPORT_FIXED=1``,
  ``TRIAL_ICG_MASTER=ICGx2_ASAP7_75t_SL``, ``TRIAL_ICG_FLOPS=100``,
  ``TRIAL_NE=1``, ``TRIAL_NE_CHAIN=BUF``, ``TRIAL_MID=1``; as the header of
  ``cts_best.diff`` lists them.
* t11's log and reports in ``/var/cache/okabena/cts_trials/t11/``, for the
  line-by-line comparison below.

Change in flow/cts.tcl
----------------------

* SETTINGS: ``big_gate_loads 100``, ``big_gate_master ICGx2_ASAP7_75t_SL``
  (t7: gated flops 410.5 to 385.0 ps max at SS), ``column_macro
  fakeram_256x128``, ``strip_step 140.0`` um (BUFx24 stages 136 to 138 um
  69 to 72 ps); each with its reason in a comment.
* STRIPS ON TREES OF THEIR OWN (after TRUNK): the tap's registers in NE
  (three taps) and MID (one tap) move to BUFx24 chains on a BUFx24 of their
  own on the mux output (``clock_ne_root``), one buffer every 140 um at most,
  x first then y; edges found by query (next section).
* TREE: the four strip tap nets added to ``-clk_nets``; builder options as
  committed (t11 ran them unchanged).
* BIG CLOCK GATES: gates with 100 loads or more swapped to
  ``ICGx2_ASAP7_75t_SL`` before the tree: 14 gates.
* ``nearest_leaf``: below the tap, the strip trees' leaves count too. t11
  added them for any tree; the flow adds them for the tap only, so an SRAM
  behind a clock gate stays behind it. All 26 SRAM clock pins (18 SRAMs)
  are on the tap here: the 18 feeds are the same nets as t11's.
* STRIP BALANCE (after the tree): a strip early against the tap's ungated
  mean gets BUFx16f ahead of its chain, one per 25 ps (pass 1), per 30 ps
  (pass 2). Same figures as t11: 332.8 ps main mean, 8 delay buffers (6, 2).
* ``cts.rpt``: big gates, strip edges, registers per strip, delay buffers.
* Dropped: ``TRIAL_EXPORT_FIXED`` (the export search stays),
  ``TRIAL_HANG_GATES`` and the gate-hanging block, ``TRIAL_CTS_ARGS``, the
  INV chain branch of ``TRIAL_NE_CHAIN``. ``TRIAL_NE`` and ``TRIAL_MID``
  are always on. No ``TRIAL_`` name remains; messages print ``CTS:``.
* Instance and net names kept as t11's (``clock_ne_root``, ``clock_NE1_0``,
  ``clock_MID_0``, ``clock_ne_delay_1``), so the database matches t11's.
* 208 lines added, 1 changed; no other file under ``flow/`` touched.

Derived edges
-------------

* Columns: the ``fakeram_256x128`` instances, merged into one column when
  less than 1 um apart in x; the script stops unless there are exactly two.
* Edges: MID x from the west column's east edge to the east column's west
  edge; NE x from the east column's east edge to the core edge; both from
  the columns' south edge to the core's north edge; NE cut at the thirds of
  the columns' height (56.016 um).

.. list-table:: Edges on the scan database (um)
   :header-rows: 1

   * - Edge
     - Query
     - t11
   * - MID west
     - 90.428
     - 90.4
   * - MID east
     - 110.482
     - 110.5
   * - NE west
     - 143.976
     - 144.0
   * - Strips south
     - 122.688
     - 122.7
   * - NE1 / NE2
     - 178.704
     - 178.7
   * - NE2 / NE3
     - 234.720
     - 234.7

* Equal to t11's at 0.1 um. ``edge_check.tcl`` puts all 21,270 registers of
  the database in a strip both ways: 0 differ (MID 2,204, NE1 1,870, NE2
  1,357, NE3 1,868, other 13,971).
* On the tap, as t11: NE1 690, MID 440, NE2 384, NE3 636 registers; chains
  2, 2, 2, 3 x BUFx24 over 218.2, 202.8, 274.2, 328.8 um.

Run
---

* Builder: ``runs/cts_fold/run_cts.sh``: ``flow/cts.tcl`` from
  ``/work/main``, environment as the ``cts`` rule of ``flow/clock.mk``
  (``CTS_*``, ``clock_libs`` SS and FF, flavour SL); input
  ``/var/cache/okabena/build/scan/okabena_flr.odb`` (unchanged since t11,
  2026-12-20 18:08); ``CTS_OUTPUT_DIR=/var/cache/okabena/cts_fold``.
* Builder: 1,149 s wall (export search included; t11 281 s with fixed
  chains, t0 1,074 s), peak RSS 2.0 GB, ``set_thread_count 4``, no error.
* Judge: ``runs/cts_fold/run_report.sh``, committed
  ``scripts/clock_report.tcl``, environment as ``make clock_report_CORNER``,
  ``CLOCK_SPEF`` empty: placement parasitics, clock wires as M5; SS, TT, FF,
  one session each, about 40 s each.
* Memory, ``free -g`` available column at each start: builder 14 GB, TT
  12 GB, FF 10 GB; the SS judge started at 9 GB (the check ran in the same
  command as the session, below the 10 GB rule); TT and FF waited for 10 GB
  (``judge_when_free.sh``).
* Nothing written under ``/var/cache/okabena/build``.

Figures
-------

.. list-table:: Fold against t11 (ps, placement parasitics)
   :header-rows: 1

   * - Figure
     - SS fold
     - SS t11
     - TT fold
     - TT t11
     - FF fold
     - FF t11
   * - Insertion max
     - 393.6
     - 393.6
     - 329.3
     - 329.3
     - 298.5
     - 298.5
   * - Insertion mean
     - 335.1
     - 335.1
     - 271.9
     - 271.9
     - 239.8
     - 239.8
   * - Insertion min
     - 304.2
     - 304.2
     - 239.8
     - 239.8
     - 206.6
     - 206.6
   * - Skew
     - 89.4
     - 89.4
     - 89.5
     - 89.5
     - 91.8
     - 91.8
   * - SRAM clock pins
     - 317.6-358.0
     - 317.6-358.0
     - 257.5-293.2
     - 257.5-293.2
     - 226.4-260.8
     - 226.4-260.8
   * - ``clk_out_w``
     - 150.7
     - 163.4
     - 113.6
     - 123.2
     - 93.1
     - 101.0
   * - ``clk_out_e``
     - 168.5
     - 168.5
     - 134.8
     - 134.8
     - 116.2
     - 116.2
   * - Buffers on the way
     - 1,471
     - 1,472
     - 1,471
     - 1,472
     - 1,471
     - 1,472

* Tree figures equal t11's at every corner; worst sink the same
  (``u_dpath.u_rx_buffer.entry[1034]``, 393.6 ps at SS). The SS report
  differs from t11's in two lines only: buffers and ``clk_out_w``.
* Exports from the search: ``clk_out_w`` 6 x ``BUFx6f_ASAP7_75t_SL``
  (search 147.3 ps, judged 150.7 ps; t11 fixed 7 x, 163.4 ps);
  ``clk_out_e`` 2 x ``BUFx6f_ASAP7_75t_SL`` (168.5 ps, as t11). Both chains
  start with a BUFx6f, as t11's, so the mux load and the tree figures are
  unchanged; one export buffer fewer (1,471), trunk rule on 636 nets (t11
  637).
* ``clk_out_e`` is 1.5 ps inside the 170 ps band edge at SS (t0 160.8 ps):
  the strip root BUFx24 on the mux output adds 8 ps; the search's nearest
  option for the east port is 168.5 ps.
* Against t0 (committed tree, SS): max 410.5 to 393.6 ps (-16.9), skew
  101.3 to 89.4 ps (-11.9), mean 344.5 to 335.1 ps, SRAM pins 326.1-386.3 to
  317.6-358.0 ps. TT and FF (t0 from ``runs/cts_a59baa2.rst``): max 338.0 to
  329.3 and 308.0 to 298.5 ps; skew 92.2 to 89.5 and 95.5 to 91.8 ps.
* Bounds at SS still missed: insertion 393.6 ps against 350, skew 89.4 ps
  against 80 (``CLOCK FAIL``), as in t11.

Not run
-------

* ``make cts`` into ``build/``, the repair stage (legalisation of the 14
  ICGx2 SLVT gates, the 8 strip delay buffers and the chain buffers), setup
  and hold after the tree, routing, extracted parasitics.
* ``make clock_checks_fail``.
* ``runs/runs.rst`` not updated.
