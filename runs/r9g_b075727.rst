Run r9g: r9's routed database through the ECO chain of b075727, sign-off signoff_r9g
=====================================================================================

Run r9g takes run r9's routed database (RTL 87411f5; its stages in
``runs/r8_87411f5.rst`` and ``runs/r9_87411f5.rst``) through the ECO chain
of b075727: the shift sessions with ``scan_en`` free (9a488c0) and the
two-group split of all-far clock leaves (b075727). Clone ``/work/eco`` at
b075727; build folder ``/var/cache/okabena/build_a`` (not committed), r9's
stages to the route linked in. Script ``/var/cache/okabena/track_a.sh``
(not committed): ``make -o`` on the stages to the route, then
``build/eco/okabena_flr_repaired.odb``, ``build/eco/okabena_flr.odb``,
``build/final/okabena_flr.gds``, ``make pll-views``, ``signoff run
signoff/okabena_flr.toml -j 10 --out build/signoff/okabena_flr --record``
with the pictures and the own checks beside it. Niced (``nice -n 10``)
beside the release run's early stages.

ECO stages (reports ``build/eco/*.rpt``)
----------------------------------------

* Shift session (07:53 to 07:58 UTC): hold in shift -69.7 to +10.0 ps
  (SS and FF, ``scan_en`` free), 1,037 cells new or resized (r9e: 228,
  with the registers behind clock gates untimed).
* Func session (to 08:11, 717 s): on entry setup -102.9 ps, TNS -0.51 ns
  at SS (r9e: -23.3 ps), worst ``u_dpath.u_rx_buffer.entry[1349]/D``;
  hold -22.8 ps. Cause not traced (candidates: the shift session's 1,037
  cells on paths timed in both modes; the estimate on the edited clock
  leaves). repair_design 256 buffers and 6 more with ``test_mode`` free;
  setup repair to -19.0 ps, TNS -0.10 ns (RSZ-0062); 12 hold buffers;
  1,380 cells new or resized.
* Long clock leaves: 14 split, 13 drivers moved, 0 left. The four
  ``u_cplbuf`` bank leaves with 2 + 2 sinks 78 to 97 um apart
  (``clknet_1_1__leaf__102006_``, ``_102007_``, ``_102009_``,
  ``_102013_``) are now split in two; r9f had moved their drivers to the
  middle, 52 um from each group (signoff_r9f: 70.1 ps clock slew on
  ``bank_function[4][7]/CLK``).
* Second shift session (to 08:13): -35.6 to +10.0 ps, 654 cells.
* Incremental ECO route (08:13 to 08:59, 12 threads): 81 nets freed by
  the landing check; 0 violations; no DRT-1231; peak 26.3 GB.
* Vt-swap ECO: func: setup -3.7 ps at SS on the extracted SPEF, 204 swaps
  to SL, +2.9 ps; 1 slew driver; hold +0.9 ps. Shift: hold +0.9 to
  +5.1 ps (SS and FF), 2 swaps to a slower Vt.
* Final stage and GDS to 09:09.

Sign-off signoff_r9g (09:10 to about 10:20 UTC, -j 10)
------------------------------------------------------

Log ``/var/cache/okabena/signoff_r9g.log``; figures in
``runs/signoff.csv``; excerpts of the worst paths in ``runs/signoff_r9g/``
(cut by ``scripts/excerpt_path.py``).

* Verdict: SIGNOFF FAIL, 27 passed; ``slack`` and ``clocks`` failed only
  with "nothing fails under the pending row ...: remove the row". Every
  other item of both checks passed. The rows were removed from
  ``signoff/pending`` (no row stands).
* Setup slack (func): SS +2.9 ps (``u_tagtab.valid[2][52]`` to
  ``u_tagtab.offer_row[0]``), TT +105.6 ps, FF +151.6 ps.
* Hold slack (func): SS +21.6 ps, TT +12.3 ps, FF +5.1 ps.
* Hold slack (shift): SS +21.6 ps, TT +12.3 ps, FF +4.2 ps
  (``pcie_rx_hdr[78]`` to ``u_rx.lookup_index[6]``). signoff_r9f: TT
  -5.8 ps, FF -15.5 ps.
* Clock slew at TT: 36.1 ps (bound 60; signoff_r9f 70.1 ps on 2 pins);
  port-register skew core_clk 29.4 / 35.5 / 39.9 ps at SS / TT / FF
  (bound 50).
* Electrical 13 of 13; drc 3 of 3; lvs 7 of 7; routing 5 of 5 (0
  violations, 1,365,974 um, 1,542,798 vias); power 192.8 mW; static IR VDD
  2.34%, VSS 1.70%, VDDA 0.19%, VSSA 0.21%; goals 7 of 7; gatesim 24 of
  24; equiv 6 of 6; rtl 6 of 6; mutants 2 of 2 (survivor
  ``rtl/cplbuf.sv:180``).

Own checks (same final database)
--------------------------------

* Clock report on the final SPEF: SS 338.0 / 62.9 ps, TT 277.6 / 60.7 ps,
  FF 250.2 / 63.1 ps (bounds 350 / 80 at SS); exports 150.8 / 137.9 ps at
  SS (150 +/- 20). PASS.
* Scan flush: 16 chains, longest 1,424. PASS.
* VDDA / VSSA: 0.174% / 0.200% (bound 2%). PASS.
* Layout figures: utilization 61.13%; 141,802 standard cells (7,564 taps,
  36,066 buffers and ties), 98,172 logic; SLVT 11.63% (bound 28%).
* Views check: PASS.
* The clock report of this build folder wrote its logs through the
  ``cts`` link into ``build_r9/cts`` (r9's own clock-report logs were
  overwritten there).
