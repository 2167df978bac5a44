Run rel6: run rel5's layout with the PLL control patch (RTL 1beb106)
===================================================================

The layout of issue 24's RTL after two mends of ``rtl/clkrst.sv``: the
PLL divider loads only while the synchronized reset and ``RST`` both read
1 (8ada353), and ``RST`` and the divider hold while ``test_mode`` is 1
(1beb106). Run rel5's stages (``runs/rel5_d9e22c2.rst``: synthesis of RTL
d9e22c2 to the first ECO round) and its second ECO round, then a third ECO
round that patches the divider's load condition into the routed database
(``flow/eco_patch.tcl``) and repairs timing as the rounds before.

Setup
-----

* ``git clone /work/main /work/rel6``; ``build`` linked to
  ``/var/cache/okabena/build_rel6``, a copy (``cp -a``) of rel5's build
  folder ``/var/cache/okabena/build_rel5`` taken at 06:45 UTC (not
  committed). Threads as ``flow/*.mk`` pin them.
* Synthesis of the mended RTL: ``make synth`` at 1beb106 (07:57 to 08:04
  UTC): 101,244 cells (91,728 logic, 9,514 buffers), SLVT 8.0% (rel5's
  synthesis of d9e22c2: 100,995; 8ada353's: 101,255). Its 8,443 bus-bit
  register names equal those of rel5's synthesis; the RST flop is
  ``u_clkrst.pll_reset$_DFFE_PP0N_`` there (an enable) and keeps rel5's
  ``$_DFF_PP0_`` in the layout. This netlist is sign-off's
  ``files.synth``; the layout descends from rel5's synthesis netlist,
  patched.
* The third round: ``make -o build/eco2/okabena_flr_vt.odb -o
  build/eco2/okabena_flr.spef build/eco3/okabena_flr_vt.odb`` (flow of
  08bb4a1, from 07:54 UTC; log ``/var/cache/okabena/rel6_eco3.log``). The
  ``-o`` keep rel5's stages and its second round as they are. Two earlier
  starts of the round (34e95e1, 235c6f4) were stopped: the first at a 20 ps
  shift hold margin, the second in its ECO route once the patch changed
  (below).

Fault and test (8ada353)
------------------------

* signoff_rel5's ``gatesim``: the final netlist's ``+test=scan_mode``
  failed at every seed ("flr_pll: FBDIV 10 -> 0 at 2792403 while RST 0 ->
  1"); the RTL netlist passed by event order.
* New bench round (``pll_ctrl_rounds``, round 2): ``PLL_CTRL`` = 0xA01, then
  0xC01 in the next ring write, before ``RST`` rises; release by 0xA00.
  On the RTL before the mend with the new bench and model
  (``/var/cache/okabena/fb_old``: the files of 8ada353 with
  ``rtl/clkrst.sv`` of e8f5c0d): ``+test=pll_ctrl`` and
  ``+test=resets`` fail ("flr_pll: FBDIV 10 -> 12 at 2882403 while RST 0
  -> 1"). With the at-change check of the model switched off in that copy,
  the sampled check fails the same run ("FBDIV 10 -> 12 in the REFCLK
  period before 2887403 while RST 0 -> 1 (sampled at falling edges)").
* At 8ada353: ``+test=pll_ctrl``, ``+test=resets``, ``+test=scan_mode``
  pass; the whole bench 12 of 12 (``tests/run_bench.sh``).

Logic of the patch, checked before the round (``/work/xc``)
-----------------------------------------------------------

* Scratch clone ``/work/xc`` (``build`` linked to
  ``/var/cache/okabena/build_xc``): the patch run alone on eco2's last
  database (``/var/cache/okabena/patch_test``), the final stage on its
  output (``FINAL_SOURCE_ODB``), then ``signoff run --only
  crossings,equiv,rtl,gatesim,structure``. Timing and layout checks were
  not run on these databases (3 to 6 nets without wires).
* so_xc (patch of 34e95e1: OR2 only; RTL and synthesis of 8ada353):
  structure 7 of 7, equiv 6 of 6, crossings 11 of 11, rtl 6 of 6;
  gatesim 23 of 24: the final netlist's ``+test=scan_mode`` failed at
  every seed, "flr_pll: RST 0 -> 0, FBDIV 63 -> 10 at 3395000, not at a
  REFCLK edge": the scan shift loaded ``PLL_CTRL``'s ring flops, the
  divider took 63 while ``RST`` was 1, and the reset that ends test mode
  preset it to 10 asynchronously. rel5's gatesim had stopped at the first
  fault, before this point.
* Mend 1beb106: ``RST`` and the divider hold while ``test_mode`` is 1. The
  bench's scan_mode writes ``PLL_CTRL`` on ``test_clk`` in test mode (0xA01,
  0xC01, 0xC00); with 8ada353's ``clkrst`` it fails ("RST 0 -> 0, FBDIV 12
  -> 10 at 3605000, not at a REFCLK edge"), at 1beb106 it passes; bench 12
  of 12.
* Patch of 08bb4a1 (OR3 of the synchronizer QN, the RST QN and
  ``test_mode``; INV and AO22 on the RST flop's D): run on eco2's last
  database (patched3), again on its output (written unchanged), and on
  so_xc's OR2 database (stops: "partly mended database").
* so_xc2 (patched3; RTL and synthesis of 1beb106): structure 7 of 7,
  equiv 6 of 6, crossings 11 of 11, rtl 6 of 6, gatesim 24 of 24.

Third ECO round (``build/eco3``)
--------------------------------

* Patch (``eco_patch.rpt``): OR3x1 ``eco_pll_divider_load`` (synchronizer
  QN ``_020942_``, RST QN ``_020933_``, ``test_mode`` net ``net20892``);
  12 select pins moved to it (the OA21x2 A1 and NAND2x1 A of the six
  bits); INVx1 ``eco_pll_test_mode_inv`` and AO22x1 ``eco_pll_reset_hold``
  (``test_mode`` AND ``u_pll/RST`` OR NOT ``test_mode`` AND the
  synchronizer output) onto the RST flop's D; ``test_mode`` from
  ``wire20893``'s output, 89.3 um from the RST flop; wires of 6 of the 9
  touched nets removed.
* Shift session (``eco_shift.rpt``): hold in shift -4.2 to +10.0 ps (24
  cells; margin 10 ps). A start with a 20 ps margin found 15,851
  endpoints under it (eco2 at 10 ps: 63) and was stopped in its first
  iteration.
* Cause of eco2's shift-hold loss (probe ``/var/cache/okabena/probe_rel6``,
  eco2's database and SPEF at FF in shift): the capture leaves
  ``clkbuf_leaf_37/38_ring_clock_regs``, which eco2's func session moved
  about 61 um to their sinks, take 37.6 ps of wire and 115 ps of slew at
  their input; eco2's shift2 timed those nets on placement estimates.
* Func session (``eco_func.rpt``): on entry setup +5.9 ps, hold +8.7 ps
  (scan_en 0); setup repair to +10.4 ps; hold +10.0 ps; 1 clock leaf split;
  817 cells new or resized.
* Second shift session (``eco_shift2.rpt``): +8.7 to +10.0 ps, no cell
  changed.
* ECO route (``eco_route.rpt``, 12 threads, incremental): 13 nets freed by
  the landing check, no DRT-1231, 0 violations at the end, 0 signal nets
  without wires.
* Vt-swap ECO: func at SS -0.0 to +4.4 ps (3 swaps), 0 pins over the slew
  limit; clock insertion 341.9 ps, skew 65.3 ps at SS (late derate divided
  out); hold in func at FF +0.8 ps (scan_en free); hold in shift +8.0 ps
  at FF, +25.6 ps at SS (no swap).
* Final stage and GDS (``make -o`` on rel5's stage files and eco2's
  database and SPEF ``build/final/okabena_flr.gds pll-views``), 09:00 to
  09:01 UTC.

Sign-off signoff_rel6 (09:01 to 10:10 UTC, -j 8)
------------------------------------------------

* ``signoff run signoff/okabena_flr.toml -j 8 --out build/signoff/okabena_flr
  --record`` in ``/work/rel6`` at 30843e0 (later commits change documents
  and run records only). Items: ``runs/signoff_rel6/items.txt`` (written by
  ``scripts/report_items.py`` from its report.json).
* SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
  faults, record. ``--record`` wrote ``runs/signoff.csv`` (committed).
* Setup in func +4.4 / +106.4 / +148.1 ps at SS / TT / FF (worst
  ``u_tagtab.valid[5][50]`` to ``u_tagtab.offer_row[4]`` at SS); hold in
  func and shift +25.7 / +14.9 / +8.0 ps; setup in shift +3.33 / +3.51 /
  +3.62 ns.
* Slew 0 pins over (worst 313.6 ps at ``hold11733/A`` at SS, limit 320);
  clock-pin slew 37.4 ps at TT (limit 60); core_clk port-register skew
  38.0 / 29.4 / 26.6 ps (limit 50).
* IR: VDD 2.33%, VSS 1.97%, VDDA 0.19%, VSSA 0.21%; power 190.4 mW at the
  workload; drc 3 of 3 (258 rules), lvs 7 of 7, routing 0 violations, 0
  opens, 0 shorts; 126,100 placed cells, utilization 60.06%.
* bench 17 of 17, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, crossings
  11 of 11; coverage 99.46% lines, 99.18% branches; mutants 30 of 30 (2
  proved equivalent), control 19 of 20 (survivor 94, README).

Release run release_rel6 (10:14 to 11:22 UTC, -j 8)
----------------------------------------------------

* ``signoff run signoff/okabena_flr.toml --release -j 8 --out
  build/signoff/release_rel6`` in ``/work/rel6`` at 266aa8a (its
  ``runs/signoff.csv`` is signoff_rel6's record, committed in f0b6953), on
  the same final database: SIGNOFF PASS, 30 passed, ``record`` 21 of 21;
  not applicable: frozen, antenna, levels, faults. Items
  ``runs/signoff_rel6/items_release.txt``. CI pre-check ci22 ran beside it.

Own checks (09:02 to 09:33 UTC, beside the sign-off run)
--------------------------------------------------------

* ``make -o ... OWN_CHECK_KEEP="<the same files>" own-checks`` in
  ``/work/rel6`` (files: the synthesis netlist of 1beb106; rel5's
  floorplan, placement, scan, tree and repair databases and chain lists;
  eco2's last database and SPEF); ``make -n`` showed no stage remade. Log
  ``/var/cache/okabena/own_checks_rel6.log``: 6 passed, 0 failed.
* Clock report (``runs/rel6_excerpts/clock_report_*.txt``): insertion
  341.9 / 273.0 / 242.8 ps, skew 65.3 / 53.1 / 50.5 ps at SS / TT / FF;
  exports 152.0 / 133.7 ps at SS; 20,362 flops, 26 SRAM clock pins.
* Scan flush on the final netlist: 16 chains, longest 1,424, against
  ``build/cts/chains.tsv``. That list was written at 04:40 on 25 Dec by the
  rerun of rel5's tree stage (``runs/rel5_d9e22c2.rst``), not by the tree
  stage that the layout descends from; the flush passes on the final
  netlist with it.
* VDDA 0.174%, VSSA 0.200%; layout figures: utilization 60.06%, 133,664
  standard cells (7,564 taps, 33,202 buffers and ties), SLVT 12.51%;
  hand-off views written and checked (PASS); four-state run PASS.

Rebuild
-------

* rel5's stages as ``runs/rel5_d9e22c2.rst`` records them: every stage
  from an empty folder by ``make signoff``, synthesis to the tree at
  d9e22c2, the repair to ``build/eco/okabena_flr_vt.odb`` at c6a5830; its
  second round at ee7c8dc (``make ROUTE_BUILD=...
  build/eco2/okabena_flr_vt.odb``).
* Then at this record's commit: ``make synth``; ``make -o`` on the files
  above ``build/eco3/okabena_flr_vt.odb build/final/okabena_flr.gds
  pll-views``; ``signoff run signoff/okabena_flr.toml -j 8 --out
  build/signoff/okabena_flr --record``; ``make -o ... OWN_CHECK_KEEP=...
  own-checks``.
* A dry run ``make -n ... signoff`` in ``/work/rel6`` at 08:25 UTC ran the
  sign-off command for real (the recipe line holds ``$(MAKE)``, which make
  runs under ``-n``) on the second round's final database, and was stopped
  at 08:55 UTC; it wrote only ``build/signoff``, which signoff_rel6
  emptied and rewrote.
