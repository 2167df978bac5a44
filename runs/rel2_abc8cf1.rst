Run rel2: rel1's stages with the Vt-swap ECO of abc8cf1, sign-off signoff_rel2
==============================================================================

Run rel1 (``runs/rel1_b075727.rst``, every stage from a clean checkout of
b075727 on an empty build folder) failed sign-off on setup at SS by
0.019 ps on one endpoint. abc8cf1 changes one stage input,
``flow/eco_vt.tcl``; rel2 is ``make signoff`` at abc8cf1 in rel1's build
folder, so that ``make`` reran the stages from the Vt-swap ECO on. RTL
87411f5.

Setup
-----

* ``/work/rel`` (clone of the project) fast-forwarded from 6533c3a to
  abc8cf1; ``build`` links to ``/var/cache/okabena/build_rel`` (rel1's
  folder, not committed). Between b075727 and abc8cf1 only
  ``flow/eco_vt.tcl`` changed among the stage inputs (the other files:
  ``README.md``, ``doc/*.png``, ``runs/``, ``signoff/pending``).
* ``make signoff`` (``SIGNOFF_JOBS`` 8, ``--record``), log
  ``/var/cache/okabena/rel2.log`` (not committed), 15:49 to 17:14 UTC,
  1 h 25 min. ``make`` reran: Vt-swap ECO (func, shift), final stage,
  GDS, hand-off views, the whole ``signoff run`` and the own checks.
  Synthesis to the ECO route and its SPEF stayed rel1's (inputs equal by
  content or by date).
* Beside it: run rel3 (clean checkout of abc8cf1, placement to global
  route), peak 26.5 GB for both.

Vt-swap ECO (15:49 to 15:59)
----------------------------

* func (``build/eco/eco_vt_func.rpt``): on entry setup -4.4 ps at SS,
  hold +4.6 ps; round 1: 13 swaps to SL, -0.0 ps (-0.02 ps); round 2: 0
  swaps; clock leaf step: ``clkbuf_leaf_89_clock_trunk_net_0`` (16 sinks,
  capture leaf of ``u_tagtab.offer_row[0]``) BUFx16f SL to L, endpoint
  slack -0.02 to +4.35 ps, setup WNS -0.02 to +4.35 ps, hold 4.6 ps; round
  3: 0 swaps; 1 clock leaf; slew 0 drivers; 14 swaps kept; after: setup
  +4.4 ps at SS, hold +4.6 ps.
* shift (``eco_vt_shift.rpt``): hold +4.6 to +6.0 ps in shift (SS and
  FF), 2 swaps; the same as rel1.
* The same change on a copy of rel1's ECO databases (probe in
  ``/var/cache/okabena/probe_vt``, before the commit) gave the same
  figures.

Final stage (to 16:00)
----------------------

* GDS 233.4 MB. The layout differs from rel1's only in the masters of
  the swapped cells (a swap keeps the layout). ``make -f flow/pictures.mk
  pictures PICTURES_DIR=build/pictures_rel2`` on rel2's final database
  (19:09 UTC, 52 s) drew the routed layout, clock tree and congestion
  pictures byte for byte equal to rel1's in ``doc/``.

Sign-off signoff_rel2 (16:01 to 17:14 UTC, -j 8, ``--record``)
--------------------------------------------------------------

* Verdict: **SIGNOFF PASS okabena_flr: 29 passed; not applicable: frozen,
  antenna, levels, faults, record** (record N/A: 19 figures written to
  ``runs/signoff.csv``, committed in 8d4ee38).
* Items: ``runs/signoff_rel2/items.txt`` (``scripts/report_items.py``);
  worst paths per mode and corner: ``runs/signoff_rel2/*.txt``
  (``scripts/excerpt_path.py``).
* Setup in func: SS +3.1 ps (``pcie_tx_ready`` to
  ``u_tx.u_buffer.entry[1147]``), TT +105.4 ps, FF +155.0 ps. The
  rel1 endpoint ``u_tagtab.offer_row[0]`` is no longer the worst.
* Hold in func and shift: SS +20.6 ps, TT +14.1 ps, FF +6.0 ps
  (``u_rx.u_queue.slot[2][495]`` to ``u_rx_buffer``). Setup in shift
  +5.8 ns and more.
* Clocks 13 of 13: clock slew 37.0 ps at TT (bound 60 ps); port skew
  core_clk 26.2 / 28.9 / 33.0 ps at SS / TT / FF (bound 50 ps).
* Electrical 13 of 13, corners 11 of 11, parasitics 3 of 3, drc 3 of 3,
  lvs 7 of 7, routing 5 of 5 (0 violations, 0 opens, 0 shorts, nothing
  above M7), grid 11 of 11, macros 19 of 19.
* IR: VDD 2.337%, VSS 1.700%, VDDA 0.186%, VSSA 0.210%. Power 192.7 mW
  (workload, func, TT; 100% of 454,453 pins annotated).
* Function and logic: bench 17 of 17, coverage 3 of 3, mutants 2 of 2,
  gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, structure 7 of 7,
  crossings 10 of 10. Goals 7 of 7 (scrub 260 cycles worst run, die
  57,730 um2).

Own checks (inside ``make signoff``: 5 passed, 0 failed)
--------------------------------------------------------

* Clock report on the final SPEF: SS 341.1 / 65.9 ps, TT 280.0 / 63.3
  ps, FF 250.3 / 62.8 ps (insertion / skew; bounds 350 / 80 at SS); 20,216
  flops and 26 SRAM clock pins; exports 150.8 / 137.0 ps at SS, 113.9 /
  107.0 at TT, 93.5 / 90.7 at FF. The slower leaf lies inside the span
  (275.2 to 341.1 ps at SS), so the figures equal rel1's.
* Scan flush: 16 chains, longest 1,424. PASS.
* VDDA / VSSA: 0.174% / 0.200% (bound 2%). PASS.
* Layout figures: utilization 61.02%; 141,237 standard cells (7,564
  taps, 35,501 buffers and ties), 98,172 logic; SLVT 11.10% (bound 28%).
* Views check: PASS.

Release run release1 (17:23 to 18:56 UTC, -j 6)
-----------------------------------------------

* ``signoff run signoff/okabena_flr.toml --release -j 6 --out
  build/signoff_release/okabena_flr`` in ``/work/rel`` at 8d4ee38 (the
  commit of signoff_rel2's record; no stage input differs from abc8cf1),
  on rel2's build. Log ``/var/cache/okabena/release_rel2.log`` (not
  committed); check lines in ``runs/signoff_release1/verdict.txt``, items
  in ``runs/signoff_release1/items.txt``.
* Verdict: **SIGNOFF PASS okabena_flr: 30 passed; not applicable: frozen,
  antenna, levels, faults**. ``record`` 21 of 21: every recorded figure
  equal to signoff_rel2's (setup 0.003103 ns, hold 0.00602 ns, power
  192.68 mW, wire 1.3667e+06 um).
* Beside it: run rel3's detailed route (peak 43.7 GB for both, of 47 GB).

Probe: entry setup of the ECO func session (19:10 UTC)
------------------------------------------------------

* ``runs/probes/eco_entry.tcl`` (SS, ``scan_en`` 0, ``constraints/func.sdc``
  read after the SPEF) on rel1's ``build/route/okabena_flr.odb`` with its
  SPEF: -25.0 ps, TNS -276.1 ps. On ``build/eco/okabena_flr_shift.odb``
  (after the ECO's first shift session) with the same SPEF: -76.9 ps, TNS
  -872.9 ps, the figure that ``eco_func.rpt`` reads on entry.
* Worst path there (``runs/probes/eco_entry_rel1_shift.txt``):
  ``u_cplbuf.merge_valid`` to ``u_cplbuf.stage_data[141]/D``, through
  ``hold19684`` (HB4xp67_ASAP7_75t_R, 105.7 ps), absent from the routed
  database: a hold delay cell of the shift session on a functional D path.
  Not fixed in this run.

What this run is not
--------------------

* Not a build from an empty folder: the stages up to the ECO route and
  its SPEF are rel1's (b075727). Run rel3 rebuilds abc8cf1 from a clean
  checkout (``runs/rel3_abc8cf1.rst`` where it was written).
