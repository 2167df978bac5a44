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
