Run rel1: every stage from a clean checkout of b075727, sign-off signoff_rel1
=============================================================================

The first run of the whole flow from one commit on an empty build folder
(issue 12's release run, its ``make signoff`` part). RTL 87411f5, flow of
b075727.

Setup
-----

* ``git clone /work/main /work/rel`` at b075727; ``build`` linked to the
  empty ``/var/cache/okabena/build_rel`` (not committed). Script
  ``/var/cache/okabena/release.sh`` (not committed): ``make signoff
  SIGNOFF_JOBS=12 SIGNOFF_RECORD="--record --release"``, log
  ``/var/cache/okabena/release.log``. Threads as ``flow/*.mk`` pin them.
* Beside it until 10:20 UTC: run r9g (``runs/r9g_b075727.rst``, niced).

Stages (07:52 to 12:07 UTC, 4 h 15 min to the own checks; peak 27.0 GB)
-----------------------------------------------------------------------

* Synthesis 07:52 to 07:56; floorplan to 07:56 (52.28% in the fixed
  outline); placement to 08:06 (54.08%, 124,101 cells); scan to 08:08.
* Tree to 08:18: links across clock branches 8,284 before and 556 after;
  links over 20 ps apart 545 before and 42 after; exports 148.2 / 169.4 ps
  (placement estimate).
* Repair to 08:59: figure for figure run r9's (``build_r9/repair``):
  repair_design -148.3 ps, setup repair -16.8 ps, 8,411 hold buffers,
  legalized -23.8 ps, TNS -1.9 ns, hold +5.8 ps.
* First global route to 09:02; repair on it to 09:19: -193.8 ps on the
  guides, 1,013 + 12 hold buffers, legalized -114.1 ps, TNS -5.37 ns.
* Second global route with one round of repair to 09:37: -135.0 to
  -16.8 ps (33 cells), 96 hold buffers, full global route and Vt swaps
  -15.4 ps, TNS -0.03 ns; overflow 0; route gate PASS (30 ps).
* Detailed route and fill to 10:43: 1 h 01 min 35 s in the router at 14
  threads, peak 25.2 GB; 0 violations. From here on the database differs
  from r9's (r9's second global route: -10.2 ps).
* ECO shift session to 10:48: hold in shift -55.6 to +10.0 ps, 868 cells.
* ECO func session to 10:58: on entry setup -76.9 ps, TNS -0.97 ns, hold
  -17.6 ps; long clock leaves 14 split, 13 moved, 0 left (the four
  2 + 2 ``u_cplbuf`` bank leaves split in two); setup repair to -6.2 ps;
  hold +10.0 ps; 1,282 cells new or resized.
* ECO second shift session to 11:01: -32.5 to +9.8 ps, 587 cells.
* Incremental ECO route to 11:41: 86 nets freed by the landing check; 0
  violations; no DRT-1231.
* Vt-swap ECO to 11:48: func: setup -4.4 ps at SS on the extracted SPEF,
  13 swaps to SL, -0.0 ps as the stage reads it; slew 0 drivers; hold
  +4.6 ps. Shift: hold +4.6 to +6.0 ps (SS and FF), 2 swaps.
* Final stage and GDS to 11:50 (GDS 233.4 MB); PLL views; hand-off views
  and the own checks to 12:07.
* The sign-off step of ``make signoff`` stopped at once: ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``
  (``--record`` and ``--release`` in one run). ``make`` exit 2.

Own checks (``make own-checks`` inside ``make signoff``: 5 passed, 0 failed)
---------------------------------------------------------------------------

* Clock report on the final SPEF: SS 341.1 / 65.9 ps, TT 280.0 / 63.3
  ps, FF 250.3 / 62.8 ps (insertion / skew; bounds 350 / 80 at SS);
  exports 150.8 / 137.0 ps at SS (150 +/- 20), 113.9 / 107.0 ps at TT,
  93.5 / 90.7 ps at FF. PASS.
* Scan flush: 16 chains, longest 1,424. PASS.
* VDDA / VSSA: 1.220 mV, 0.174% / 1.400 mV, 0.200% (bound 2%). PASS.
* Layout figures: utilization 61.02%; 141,237 standard cells (7,564
  taps, 35,501 buffers and ties), 98,172 logic (1.31 x the planned
  108,000 with buffers); SLVT 11.10% (bound 28%).
* Views check: LEF, Liberty at SS, TT and FF; PASS.
* Pictures (``make -f flow/pictures.mk pictures``, 12:55): routed layout,
  clock tree, congestion (67 GCells at 100%, overflow 0), copied to
  ``doc/``.

Sign-off signoff_rel1 (12:13 to about 13:20 UTC, -j 8)
------------------------------------------------------

* ``signoff run signoff/okabena_flr.toml -j 8 --out
  build/signoff/okabena_flr --record`` in ``/work/rel`` after ``git pull``
  to 6533c3a (no stage input differs from b075727: 6533c3a changes
  ``signoff/pending``, ``runs/`` and ``scripts/excerpt_path.py`` only).
  Started by ``make -n signoff``, which runs recipe lines that hold
  ``$(MAKE)``; the own checks under it only printed. Log
  ``/var/cache/okabena/release_signoff_r1.log``; figures in
  ``runs/signoff.csv``; excerpts in ``runs/signoff_rel1/``.
* Verdict: SIGNOFF FAIL, 28 passed; failed ``slack`` only.
* ``slack``: setup at SS in func -0.019 ps on 1 of 45,006 endpoints
  (``u_dpath.u_tagtab.valid[6][22]`` to ``u_tagtab.offer_row[0]``).
  Cause: the Vt-swap ECO (margin 5 ps) read -4.4 ps and ended at -0.0 ps
  after 13 swaps, with no R or L cell left on the worst path; it swaps Vt
  only and does not size. Setup at TT +105.7 ps, FF +155.0 ps; hold in func and
  shift: SS +20.6 ps, TT +14.1 ps, FF +6.0 ps.
* Pass: clocks 13 of 13 (clock slew at TT within 60 ps), electrical,
  drc, lvs, routing (0 violations), gatesim, equiv, rtl, crossings,
  structure, constrained, exceptions, sdc, goals, power 192.7 mW, static
  IR VDD 2.34%, VSS 1.70%, VDDA 0.19%, VSSA 0.21%.
* ``signoff run --release`` was not run: ``--release`` compares the
  figures with the record, which had to be written first in a run of its
  own, and the session's landing came before a second run could end.
