Clock-gate clone trials on the scan database (cts_clone, 2026-12-21)
=====================================================================

Kept in ``runs/cts_clone/``: ``cts_clone.tcl`` (the script of c1 to c3),
``cts_clone.diff`` (against ``flow/cts.tcl``), ``env_c1.sh``, ``env_c2.sh``,
``env_c3.sh``, ``run_cts.sh``, ``run_report.sh``, ``run_probe.sh``,
``run_check.sh``, ``check_gating.tcl``, ``bad_gating.tcl``,
``gate_moves.tcl``. Logs, probe tables and databases stay in
``/var/cache/okabena/cts_clone/`` (``c1/``, ``c2/``, ``c3/``, ``step/``,
``step3/``). No trial's tree is in the flow; ``flow/`` is unchanged.

Scope
-----

* Input: ``/var/cache/okabena/build/scan/okabena_flr.odb`` (placed, scan
  stitched); SDC ``constraints/func.sdc``; tree flavour SLVT; libraries as
  ``make cts`` gives them (``clock_libs`` SS and FF).
* Base: t11 (``runs/cts_trials2/cts_best.tcl``, settings of ``env_t11.sh``).
  Why: t7's worst sink is an ungated NE flop (395.7 ps), which no change to
  the gates can lower; in t11 every sink above 358.0 ps is behind one of the
  big gates.
* Export chains: as t11 (``TRIAL_EXPORT_FIXED``: ``clk_out_w`` 7 x,
  ``clk_out_e`` 2 x ``BUFx6f_ASAP7_75t_SL`` on the mux output). Every trial
  gave 163.4 / 168.5 ps, as t11.
* Runs: ``/work/main`` as cwd, outputs only under
  ``/var/cache/okabena/cts_clone``; ``set_thread_count 2`` in the builder, the
  judge and the probe (a detailed route and a sign-off run held the machine);
  one OpenROAD session at a time; free memory 12 to 27 GB at each start.
* Judge: a copy of ``scripts/clock_report.tcl``; one change, the thread count
  from ``CLOCK_THREADS``. Environment as ``make clock_report_SS``: no SPEF, so
  placement parasitics with clock wires as M5.
* Bounds: insertion from ``u_pll/CLKOUT`` <= 350 ps, skew <= 80 ps, exports
  150 +/- 20 ps, all at SS.
* Wall time, 2 threads: builder 310 s (c1), 444 s (c2), 374 s (c3); judge
  about 60 s a corner. Trials: 3 (c1 to c3). Two further runs of the clone
  step alone (``TRIAL_STOP_AFTER_CLONE``, no tree, 32 s and 48 s) checked it
  before c1 and c3.

The clone step
--------------

* Place: after ROOTS in the script, before the SRAM pins come off and before
  the trunk; the trunk then moves every gate, clones included, to the tap,
  as it does the original gates.
* Gates cut: every clock gate of the core network with more than 100 flops:
  13 (11 of 655 to 671 flops, ``_185092_`` 512, ``_185100_`` 202). The ring
  gate ``_185099_`` (556 flops, on ``ring_clock``) is not cut: its tree is
  outside the judged network.
* Regions: the flops of a gate are first split by macro-free region of this
  floorplan: S (y < 122.7 um); north of it NW (x < 56.9 um; at y >= 178.7 um
  split by the tagtab regfiles into NWW x < 20.2 and NWE x > 36.9), MID
  (x 90.4 to 110.5 um) and NE (x >= 144.0 um). No part crosses an SRAM
  column. The boundaries are constants of this floorplan, as t11's NE and MID
  taps are.
* Parts: k-means on the flop places in each region, seeds farthest-first from
  the lower-left flop (no random draw); k rises from ceil(n / 150) until
  every part has at most 150 flops and a bounding-box diagonal of at most
  45 um.
* c1 settings: 133 parts (2 to 145 flops, diagonal up to 45 um), 120 clones; per gate
  4 (``_185100_``) to 14 (``_185087_`` to ``_185090_``) parts.
* Gates: every part gets ``ICGx2_ASAP7_75t_SL`` (t7's master); ENA, SE and
  CLK nets of the original. The largest part keeps the original gate; the
  others get ``<gate>_clone_<k>`` driving ``<gate>_clone_<k>_gclk``. Flop
  clock pins move to their part's gated net; flops do not move.
* Place of a gate: its part's centroid, legalised by ``detailed_placement``
  with every other cell FIRM: the placer moved the 133 gates only, largest
  move 3.5 um; no flop moved (gating check below).
* The builder then moves each gate to the root of its own tree: c1 parts
  2.6 um mean, 8.1 um max from the legalised place. As for every cell that the
  tree stage adds or moves, legalisation is the repair stage's.

Gating check
------------

* ``check_gating.tcl`` reads the scan database and a result side by side.
  For each flop it walks the clock path up from CLK (buffers, inverters,
  clock gates) to the first other cell and records the ENA and SE nets of
  every gate on the way, the inverter parity and that cell (the clock mux).
  A gate whose ENA is on a TIEHI is left out (the tree stage removes it).
  It fails on any flop whose record or place differs, or that is missing or
  new.
* Results: clone step alone (c1 settings, c3 settings), c1, c2, c3: 21,270
  flops (core and ring), 10,040 behind an enabling gate, 0 differences,
  ``GATING PASS``.
* Bad input (``bad_gating.tcl``): one flop moved to a clone of another gate,
  ``entry[1974]`` from ``_185091__clone_1`` (ENA ``_028404_``) to
  ``_185101__clone_1`` (ENA ``_028405_``) in c3's tree: 1 difference,
  ``GATING FAIL``, exit 1. The same on the clone step's database
  (``entry[1903]``): 1 difference, ``GATING FAIL``.

Trials
------

c1: big gates cloned, tree as t11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Change: the clone step with ``CLONE_FLOPS=100``, ``CLONE_MAX=150``,
  ``CLONE_DIAMETER=45``; everything else as t11 (``env_c1.sh``). Why: the
  cause named in t11: one ``ICGx1`` gate feeding 512 to 671 flops over 80 to
  120 um.
* Result: the cut gates' flops end at 365.5 ps (t11: 393.6). Their own delay,
  gate CLK to mean of its flops, fell from 93-140 ps (mean 128) to 52-81 ps
  (mean 65); but the builder's macro tree, now 170 gates (t11: 50) in 43
  clusters of up to 4 and two H levels, clocks them at 249.2 to 294.9 ps
  (t11: 212.5 to 230.9 ps), with branch stages of 77 to 87 ps (fanout 12 to
  15 over 90 to 116 um).
* The gates not cut come later with it: ``_185094_`` (28 flops over 186 um)
  399.6 to 427.5 ps (t11: 341.5 to 369.3); ``_185068_``/``_185069_``
  (64 flops, CLK at 295.4/296.6 ps) up to 388.8 ps.
* Ungated flops 318.2 to 366.3 ps, mean 334.0 (t11: 304.2 to 356.7, mean
  324.6). Delay buffers ahead of early gates: 31 gates.
* Worst sink (pin, cell, arrival at its input, place in um)::

    u_dpath.u_rx_buffer.out_queue[0]/CLK  flop                  427.5 ps  167.1 272.8
    clkbuf_1_0_0__100392_                 BUFx16f_SL            349.5 ps  144.0 172.2  (fanout 13, 123.8 um, 78 ps)
    clkbuf_0__100392_                     BUFx16f_SL            319.2 ps  150.6 200.7
    _185094_                              ICGx1_ASAP7_75t_R     279.5 ps  150.6 200.7
    clkbuf_leaf_20_clock_trunk_net_0      BUFx16f_SL            236.3 ps  144.0 157.3
    clkbuf_2_1_0_clock_trunk_net_0        BUFx16f_SL            171.6 ps  126.5 112.9  (fanout 12, 95.0 um, 87 ps)
    clkbuf_1_0_0_clock_trunk_net_0        BUFx16f_SL            143.8 ps  109.3 134.5
    clkbuf_0_clock_trunk_net_0            BUFx16f_SL            106.6 ps  105.1 161.7
    clock_trunk_0                         BUFx24_SL              32.1 ps   51.3  50.6
    u_clkrst.u_core_mux/_4_               AO21x2_SL               0.0 ps   51.1  50.5

c2: c1 with the gates hung on the register trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Change: c1 plus ``TRIAL_HANG_GATES`` (t11's script, from t2): every gate
  on the tap comes off before the tree and is hung after it on the net of its
  nearest leaf buffer's path whose arrival plus the gate's own delay comes
  nearest the mean at the ungated flops, two passes. Why: c1's macro tree
  clocked the gates 50 ps later than t11's.
* Result: worse. 169 gates hung on register-tree nets loaded them: ungated
  flops mean 334.0 to 356.2 ps, max 403.7 ps; gated mean 374.8 ps; 74 gates
  then got delay buffers ahead of CLK against the risen mean.
* Worst sink: ``u_dpath.u_tx.t2_function[6]/CLK`` 414.4 ps at 93.7 111.6 um,
  behind ``_185097_`` (``ICGx1_ASAP7_75t_R``, 8 flops, CLK 340.1 ps), hung
  with one delay buffer (``clock_gate_delay_148``, 316.3 ps) on
  ``clkbuf_3_1_0_clock_trunk_net_0_regs`` (268.7 ps at 52.2 81.2 um, 77.2 um
  from its farthest load).

c3: c1 with spread gates cut and macro clusters of 12 (best of the three)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Change (``env_c3.sh``): c1 plus ``CLONE_SPREAD`` (a gate of any flop
  count is cut when its flops span more than 45 um: 20 more gates, 8 to
  64 flops; 33 gates, 142 clones, 175 parts) and builder options
  ``-macro_clustering_size 12 -macro_clustering_max_diameter 40`` (c1: 4 and
  168 um). Why: c1's worst sink behind ``_185094_`` (28 flops over 186 um),
  and c1's two-level macro tree.
* Result: ``_185094_`` parts up to 385.5 ps (c1: 427.5). The macro tree
  went to 28 clusters and one H level: its NE branch drives 13 cluster
  buffers over 159.4 um (stage 140 ps), so NE gates are clocked at 257 to
  327 ps (c1: 265 to 290) and the NE gated flops end at 407.0 ps.
* Ungated flops 309.3 to 359.8 ps, mean 327.7; SRAM pins 329.0 to 361.1 ps.
  Delay buffers ahead of early gates: 40 gates.
* Worst sink (pin, cell, arrival at its input, place in um)::

    u_dpath.u_rx_buffer.entry[1327]/CLK   flop                  407.0 ps  163.6 265.0
    clkbuf_4_5_0__100399_                 BUFx16f_SL            381.7 ps  166.7 263.5  (fanout 13, 4.8 um, 25 ps)
    clkbuf_0__100399_                     BUFx16f_SL            344.5 ps  174.2 254.7  (fanout 16, 15.7 um)
    _185101_                              ICGx2_ASAP7_75t_SL    323.8 ps  174.2 254.5  (127 flops, 34 um)
    clkbuf_leaf_8_clock_trunk_net_0       BUFx16f_SL            276.6 ps  175.1 267.3  (fanout 6, 13.6 um)
    clkbuf_1_1_0_clock_trunk_net_0        BUFx16f_SL            136.9 ps  108.6 175.1  (fanout 13, 159.4 um, 140 ps)
    clkbuf_0_clock_trunk_net_0            BUFx16f_SL            100.1 ps   94.5 154.1
    clock_trunk_0                         BUFx24_SL              32.1 ps   51.3  50.6
    u_clkrst.u_core_mux/_4_               AO21x2_SL               0.0 ps   51.1  50.5

.. list-table:: c3 at SS, TT and FF
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion max
     - 407.0 ps
     - 344.6 ps
     - 314.5 ps
   * - Insertion mean
     - 340.9 ps
     - 279.8 ps
     - 249.0 ps
   * - Insertion min
     - 308.7 ps
     - 248.1 ps
     - 217.8 ps
   * - Skew
     - 98.3 ps
     - 96.5 ps
     - 96.7 ps
   * - SRAM clock pins
     - 329.0 to 361.1 ps
     - 266.8 to 296.1 ps
     - 233.9 to 263.5 ps
   * - Exports W / E
     - 163.4 / 168.5 ps
     - 123.2 / 134.8 ps (not judged)
     - 101.0 / 116.2 ps (not judged)
   * - Buffers on the way
     - 2,752
     - 2,752
     - 2,752

Against the record
------------------

.. list-table:: Judged at SS
   :header-rows: 1

   * - Trial
     - Max
     - Mean
     - Min
     - Skew
     - SRAM pins
     - Exports W / E
     - Buffers
   * - t7
     - 395.7
     - 334.6
     - 309.2
     - 86.5
     - 326.1-386.3
     - 155.6 / 160.8
     - 1,482
   * - t11 (record)
     - 393.6
     - 335.1
     - 304.2
     - 89.4
     - 317.6-358.0
     - 163.4 / 168.5
     - 1,472
   * - c1
     - 427.5
     - 338.5
     - 316.2
     - 111.3
     - 329.0-367.7
     - 163.4 / 168.5
     - 2,728
   * - c2
     - 414.4
     - 365.1
     - 307.0
     - 107.4
     - 346.7-402.5
     - 163.4 / 168.5
     - 2,780
   * - c3
     - 407.0
     - 340.9
     - 308.7
     - 98.3
     - 329.0-361.1
     - 163.4 / 168.5
     - 2,752

* All figures in ps. No trial meets the bounds; none beats t11 on insertion
  max or skew, so there is no patch to ``flow/cts.tcl``
  (``runs/cts_clone/flow_cts.diff`` not written).
* TT and FF (c3 only) meet the 350 ps insertion bound (344.6 and 314.5 ps)
  and miss skew (96.5 and 96.7 ps).
* What cloning gives: the cut gates' own delay halves (mean 128 to 65 ps),
  and the cut gates' flops end 28 ps earlier (393.6 to 365.5 ps in c1).
* What it costs here: the gates are the builder's macro sinks, and 170 to 192
  of them spread over the die (t11: 50 in a few places) make that tree
  50 ps slower on average (big-gate CLK mean 220.6 to 270.9 ps in c1); the
  gates not cut and the register tree come later with it (ungated mean 324.6
  to 334.0 ps in c1). Each cut part's gated net also gets a builder tree of
  its own: 1,256 to 1,308 more buffers.

Not run or not done
-------------------

* c1 with ``CLONE_SPREAD`` and the builder's default macro clustering: not
  run (limit of 3 trials). In c1 the latest gates after ``_185094_`` were
  ``_185068_``/``_185069_`` (64 flops within 45 um, not cut by either rule,
  CLK at 295.4/296.6 ps, flops up to 388.8 ps).
* Gates fed on chains of their own per region (as t11's NE and MID taps), or
  the clones in NE and MID put on those taps: not run. c3 shows that one
  builder H level over the whole die gives 140 ps stages.
* TT and FF for c1 and c2: not run.
* Timing repair, routing, setup and hold after the change, supply
  connections of the clones, and legalisation after the builder's moves: not
  run. Area and power of 120 to 142 more gates and about 1,300 more buffers:
  not measured.
* The flops each gate drives came from synthesis; keeping a big gate's flops
  together in placement (the other fix named in t11's record) is outside a
  tree script and was not tried.
* ``TRIAL_STOP_AFTER_CLONE``, ``CLONE_SPREAD`` and the other ``TRIAL_*``
  switches are trial scaffolding.
