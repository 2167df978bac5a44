Run rel7: run rel6's layout with the rst_n patch of the PLL control flops (RTL 4a15474)
=====================================================================================

The layout of issue 30's RTL: ``rst_n`` reaches ``u_pll/RST`` and
``FBDIV`` only at ``ref_clk`` edges (``rtl/clkrst.sv`` of 4a15474). Run
rel6's stages (``runs/rel6_1beb106.rst``: rel5's stages, its second ECO
round and the third ECO round with the PLL divider patch), then a fourth
ECO round that patches the ``rst_n`` path into the routed database
(``flow/eco_patch_reset.tcl``) and repairs timing as the rounds before.

Setup
-----

* ``git clone /work/main /work/rel7``; ``build`` linked to
  ``/var/cache/okabena/build_rel7``, a copy (``cp -a``, 43 s) of rel6's
  build folder ``/var/cache/okabena/build_rel6`` made by 11:51 UTC (not
  committed). Threads as ``flow/*.mk`` pin them.
* Synthesis of the mended RTL: ``make synth`` at 4a15474 (12:06 to 12:10
  UTC, 3 min 37 s): 101,299 cells (``logic_cells 91697 (buffers 9600,
  ties 2)``), SLVT 9.1% (rel6's synthesis of 1beb106: 101,244). The PLL
  control flops are ``DFFHQNx1`` there (``u_clkrst.pll_reset$_SDFFCE_PP1P_``,
  ``u_clkrst.pll_divider[i]$_SDFFCE_PP*P_``), with
  ``u_clkrst.ref_reset_retimed$_DFF_P_``, ``u_clkrst.u_lock_ref.stage1$_DFF_P_``
  and ``u_clkrst.u_lock_ref.data_out$_DFF_P_``. This netlist is
  sign-off's ``files.synth``; the layout descends from rel5's synthesis
  netlist, patched twice.
* The fourth round: ``make -o build/eco3/okabena_flr_vt.odb -o
  build/eco3/okabena_flr.spef build/eco4/okabena_flr_vt.odb`` (flow of
  c8bba72, from 12:19 UTC; log ``/var/cache/okabena/rel7_eco4.log``). A
  first start at 1a5da31 (12:14 UTC) was stopped in its first session
  once so_xc3 showed the patch's net names (below).

Fault and test (4a15474)
------------------------

* Issue 30 item 2: on main e8f5c0d's ``clkrst`` (and 1beb106's), ``RST``
  and the divider register take an asynchronous clear and preset from
  ``u_ref_reset``, so ``rst_n`` changes ``RST`` and ``FBDIV`` off a
  ``REFCLK`` edge.
* New bench test ``pll_rst_n`` (``tb/okabena_flr_tb.sv``), run inside the
  ``+test=resets,pll_rst_n`` entry of ``design.json``: round A (0xA01,
  ``rst_n`` 100 ns later at a random ``ref_clk`` phase), round B (divider
  12 by the documented sequence, core at 12 x ``ref_clk``, then
  ``rst_n``), round C (as B with a 2 ns pulse inside one ``ref_clk``
  period), round D (PLL locked at 10: the core clock keeps running under
  ``rst_n``); after each, ``PLL_CTRL`` reads 0x00000A00, ``STATUS.PLL_LOCK``
  is 1 and the core runs at 10 x ``ref_clk``. The ring check reads any
  ``rst_n`` fall between two ring samples as a ring reset (round C).
* On the bench of 4a15474 with ``rtl/clkrst.sv`` of 3397f36
  (``/var/cache/okabena/fb_old2``): rounds A, B and C fail ("RST 1 -> 0,
  FBDIV 10 -> 10 at 1793853, not at a REFCLK edge"; "RST 0 -> 0, FBDIV 12
  -> 10 at 2150803, not at a REFCLK edge"; "... at 2147063 ..."), round D
  passes, and ``+test=resets,pll_rst_n`` fails (round A). At 4a15474: the
  whole bench 12 of 12 (``tests/run_bench.sh``, ``/var/cache/okabena/fb_new``);
  lines in ``runs/rel7_excerpts/bench_fail_before.txt``.
* Four-state run (``tests/four_state/run.sh``) at 4a15474: FOUR STATE
  PASS, 4,278 core edges.

Logic of the patch, checked before the round (``/work/xc``)
-----------------------------------------------------------

* The patch alone on eco3's last database (``/var/cache/okabena/patch4_test``,
  16 s), the final stage on its output (``FINAL_SOURCE_ODB``), then
  ``signoff run --only crossings,equiv,rtl,gatesim,structure -j 8 --out
  /var/cache/okabena/so_xc3`` with 4a15474's synthesis as ``files.synth``.
* First patch (1a5da31): gatesim could not build the final netlist:
  "Cannot add cell ``\eco_pll_divider_data_0`` because a signal with the
  same name was already created" (cell and net of one name). Mend c8bba72:
  the nets of such gates end in ``_y``.
* so_xc3 on c8bba72's patch: structure 7 of 7, equiv 6 of 6, crossings 11
  of 11, rtl 6 of 6, gatesim 24 of 24 (SIGNOFF PARTIAL, 5 passed).
* Unchanged paths: the patch on 4a15474's synthesized database and on its
  own output writes the database unchanged; eco3's ``flow/eco_patch.tcl``
  on 4a15474's synthesized database writes it unchanged.
* Bad input: the patched database with ``u_clkrst.pll_divider[0]``'s
  RESETN put back on ``_022112_`` (``runs/rel7_excerpts/patch_bad_input.tcl``):
  the patch stops, "partly mended database (ref_reset_retimed: ...; 1
  asynchronous pins off a TIEHI, 7 expected)".

Fourth ECO round (``build/eco4``)
---------------------------------

* Patch (``eco_patch.rpt``): 7 asynchronous pins onto their flops' TIEHI
  nets (RESETN of ``pll_reset`` and divider bits 0, 2, 4, 5; SETN of bits
  1 and 3; all from ``_022112_``, ``u_ref_reset``'s active-low output); 18
  cells at the RST flop (127 to 129 um, 83 to 86 um), legalized alone;
  wires of 25 touched nets removed.
* Shift session (``eco_shift.rpt``): hold in shift -20.8 to +10.0 ps (2
  cells; margin 10 ps).
* Func session (``eco_func.rpt``): on entry setup +4.4 ps (scan_en 0),
  hold -20.8 ps; repair_design to hold +8.7 ps; setup repair to +10.1 ps;
  hold +10.0 ps; 818 cells new or resized; no clock leaf split.
* Second shift session (``eco_shift2.rpt``): -3.3 to +10.0 ps, 1 cell.
* ECO route (``eco_route.rpt``, 12 threads, incremental): 11 nets freed by
  the landing check, no DRT-1231, 687 violations after the 0th iteration,
  0 at the end, 0 signal nets without wires (45 min 29 s).
* Vt-swap ECO: func at SS +9.0 ps before and after (0 swaps), 0 pins over
  the slew limit; clock insertion 341.9 ps, skew 65.3 ps at SS (late
  derate divided out, 20,388 sinks); hold in func at FF +0.8 ps (scan_en
  free); hold in shift +8.7 ps at FF, +25.6 ps at SS (no swap).
* The round: 12:19 to 13:28 UTC (69 min 35 s).
* Final stage and GDS (``make -o build/eco3/okabena_flr_vt.odb -o
  build/eco3/okabena_flr.spef build/final/okabena_flr.gds pll-views``),
  13:32 to 13:33 UTC, at ada6d46 (later commits than c8bba72 change
  documents, the sign-off configuration's crossing reasons and
  ``scripts/view_arcs.py`` only).
* Routed picture ``doc/okabena_flr_routed_rel7.png`` (``make -f
  flow/pictures.mk pictures-routed`` on rel7's final DEF).

Sign-off signoff_rel7 (13:33 to 14:53 UTC, -j 8)
------------------------------------------------

* ``signoff run signoff/okabena_flr.toml -j 8 --out build/signoff/okabena_flr
  --record`` in ``/work/rel7`` at ada6d46 (the clone was pulled to
  b291eb1 at 14:07 UTC during the run; that changes ``flow/scan.tcl`` and
  this record only). Items:
  ``runs/signoff_rel7/items.txt`` (written by ``scripts/report_items.py``
  from its report.json).
* SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
  faults, record. ``--record`` wrote ``runs/signoff.csv`` (committed in
  ff90274).
* Setup in func +9.0 / +131.1 / +191.3 ps at SS / TT / FF (worst
  ``u_tagtab.valid[5][32]`` to ``u_tagtab.offer_row[4]`` at SS); hold in
  func +25.7 / +15.5 / +8.7 ps; hold in shift +25.7 / +15.5 / +5.7 ps
  (worst ``ring_in_data[11]`` to ``u_ring.u_regs.pll_divider[3]`` at FF);
  setup in shift +3.33 / +3.51 / +3.62 ns.
* Slew 0 pins over (worst 313.6 ps at ``hold11733/A`` at SS, limit 320);
  clock-pin slew 37.4 ps at TT (limit 60); core_clk port-register skew
  38.0 / 29.4 / 26.6 ps (limit 50).
* IR: VDD 2.23%, VSS 1.86%, VDDA 0.19%, VSSA 0.21%; power 183.6 mW at
  the workload (rel6 190.4 mW); drc 3 of 3 (258 rules), lvs 7 of 7,
  routing 0 violations, 0 opens, 0 shorts.
* Power: the bench's ``+test=workload`` (Verilator, seed 1) runs 9,800
  core edges in 10,592 ns at 4a15474 against 10,237 in 10,399 ns at
  d07853d: the PLL is held in reset while the power-on ``rst_n`` is low
  and locks after it, where 1beb106's cleared ``RST`` at once. The power
  figure is over the run's whole time; the per-edge activity was not
  compared.
* bench 17 of 17, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, crossings
  11 of 11; coverage 99.47% lines (1,489 of 1,497), 99.19% branches (490
  of 494); mutants 30 of 30 (2 proved equivalent), control 19 of 20
  (survivor 94, README).

Release run release_rel7 (14:54 to 16:11 UTC, -j 8)
----------------------------------------------------

* ``signoff run signoff/okabena_flr.toml --release -j 8 --out
  build/signoff/release_rel7`` in ``/work/rel7`` at ff90274 (its
  ``runs/signoff.csv`` is signoff_rel7's record), on the same final
  database: SIGNOFF PASS, 30 passed, ``record`` 21 of 21; not applicable:
  frozen, antenna, levels, faults. Items
  ``runs/signoff_rel7/items_release.txt``. CI pre-check ci24 and the
  clock tree and repair of 4a15474's RTL in ``/work/xc`` ran beside it.

Own checks (13:33 to 13:54 UTC, beside the sign-off run)
--------------------------------------------------------

* ``make -o build/eco3/okabena_flr_vt.odb -o build/eco3/okabena_flr.spef
  OWN_CHECK_KEEP="build/eco3/okabena_flr_vt.odb build/eco3/okabena_flr.spef
  build/cts/chains.tsv" own-checks`` in ``/work/rel7``; ``make -n`` on each
  own check's target with the same ``-o`` showed no stage remade. Log
  ``/var/cache/okabena/own_checks_rel7.log``: 6 passed, 0 failed.
* Clock report (``runs/rel7_excerpts/clock_report_*.txt``): insertion
  341.9 / 273.0 / 242.8 ps, skew 65.3 / 53.1 / 50.5 ps at SS / TT / FF;
  exports 152.0 / 133.7 ps at SS; 20,362 flops, 26 SRAM clock pins (the
  new flops are on ``ref_clk``, outside the core tree).
* Scan flush on the final netlist: 16 chains, longest 1,424, against
  ``build/cts/chains.tsv`` (rel5's list; the patch adds no scan flop).
* VDDA 0.174%, VSSA 0.200%; layout figures: utilization 60.07%, 133,696
  standard cells (7,564 taps, 33,216 buffers and ties), SLVT 12.50%;
  hand-off views written and checked (PASS: 1,404 clocked inputs, 1,416
  outputs judged besides the exports); four-state run PASS.
* Worst arcs of the views: ``make -o build/eco3/okabena_flr_vt.odb -o
  build/eco3/okabena_flr.spef views-arcs`` (``runs/rel7_excerpts/views_arcs.txt``).

A make without -o, and the scan stage on 4a15474's RTL
------------------------------------------------------

* A first ``make views-arcs`` in ``/work/rel7`` at 13:56 UTC was given no
  ``-o``: make remade the floorplan (13:56 to 13:57) and placement (to
  14:04) from 4a15474's synthesis into rel7's build folder, then stopped
  in scan insertion: "SCAN: no clock domain found for
  u_clkrst.pll_divider\[0\]$_SDFFCE_PP0P_". Sign-off and the own checks
  read only the final database, the GDS and the synthesis netlist, which
  this did not touch; rel7's ``build/floorplan`` and ``build/place`` now
  hold 4a15474's stages, not rel5's.
* Cause: ``flow/scan.tcl`` knew the core and ring domains only; before
  4a15474 every ``ref_clk`` flop had an asynchronous clear or preset
  (DFFASRHQN, never a chain candidate). Mend b291eb1: a ``ref`` domain,
  and every ``ref_clk`` flop must be a synchronizer or named in
  ``SCAN_EXCLUDE``.
* Scan stage on that placement (``/work/xc``, ``make -o
  build/place/okabena_flr.odb build/scan/okabena_flr.odb``): 21,798 plain
  flops, 22 kept out of the chains (the 7 PLL control flops and
  ``ref_reset_retimed`` named in ``SCAN_EXCLUDE``, ``u_lock_ref`` as a
  synchronizer, 12 synchronizer flops as before), 16 chains (core 15 of
  20,352 flops, ring 1 of 1,424). With ``SCAN_EXCLUDE=""`` (own output
  folder): stops, "ref_clk flop u_clkrst.pll_divider\[0\]$_SDFFCE_PP0P_ is
  neither a synchronizer nor named in SCAN_EXCLUDE".
* Clock tree and repair on that scan database (``/work/xc``, ``make -o``
  on the placement and scan files, 15:13 to 16:01 UTC, beside the release
  run): tree 9 min 34 s, 228 tree nets, chains stitched again (21,760
  links), ``CLOCK PINS PASS`` (22,030 registers and clock gates); the
  ``ref_clk`` branch drives 14 flops (rel5: 11). Repair: after setup
  repair -28.6 ps, TNS -0.1 ns; 8,954 hold buffers; legalized -40.6 ps,
  TNS -0.3 ns, hold +3.9 ps (placement estimate; rel5's repair: -19.4,
  8,566, -27.7 ps, +4.4 ps).
* The global routes and later stages were not run on 4a15474's RTL.

Rebuild
-------

* rel6's stages as ``runs/rel6_1beb106.rst`` records them.
* Then at this record's commit: ``make synth``; ``make -o
  build/eco3/okabena_flr_vt.odb -o build/eco3/okabena_flr.spef
  build/eco4/okabena_flr_vt.odb build/final/okabena_flr.gds pll-views``;
  ``signoff run signoff/okabena_flr.toml -j 8 --out
  build/signoff/okabena_flr --record``; ``make -o ... OWN_CHECK_KEEP=...
  own-checks`` as above.
* Shell commands of ``runs/rel7_excerpts/bench_fail_before.txt``: the
  summary lines of ``tests/run_bench.sh`` and ``grep -E "rst_n
  low|flr_pll:|BENCH"`` of each run's log, in ``/var/cache/okabena/fb_old2``
  and ``fb_new``.
