Run rel4: every stage from a clean checkout (in progress, three sessions)
========================================================================

Issue 12's release run in one ``make signoff SIGNOFF_RECORD=--release``
from an empty build folder, started at the beginning of the session.
RTL 87411f5. Not finished at the landing (see State at the landing).

Setup
-----

* ``git clone /work/main /work/rel4`` at 305a57a (flow of abc8cf1);
  ``build`` linked to the empty ``/var/cache/okabena/build_rel4`` (not
  committed). ``make signoff SIGNOFF_RECORD=--release`` from 21:38 UTC
  (log ``/var/cache/okabena/rel4.log``). Threads as ``flow/*.mk`` pin
  them.
* Stopped at 23:48 UTC in the first global route, after the repair
  stage had written its database; the checkout moved to 100cd10 (the
  Vt-swap ECO's one-corner sessions) and ``make signoff
  SIGNOFF_RECORD=--release`` started again (log
  ``/var/cache/okabena/rel4b.log``). ``make`` kept synthesis to repair:
  305a57a and 100cd10 differ in ``flow/eco_vt.tcl``, ``flow/route.mk``'s
  Vt-swap rules, ``doc/closure.rst`` and probes only, none an input of
  those stages. The first global route ran again.
* At 00:08 UTC, inside the repair on the first global route, the
  checkout moved to 15208f4 (``git pull``): ``flow/eco_vt.tcl`` only
  (paths read before any swap), which no stage before the Vt-swap ECO
  reads.
* Beside it: smoke tests of the Vt-swap ECO (``runs/probes/eco_vt_smoke``,
  4 threads, 22:29 to 00:35), the reference-pin probe (single thread,
  22:29 to 23:50), the repeat probes (8 threads, 23:55 to 00:46; 6
  threads from 00:55; ``runs/probes/repeat_rel4.txt``).

Stages (database times, UTC)
----------------------------

* Synthesis 21:45, floorplan 21:46, placement 22:04, scan 22:09, tree
  22:28 (19 min; rel1 10 min, with nothing beside it in either run).
* Repair to 23:46 (78 min; rel1 41 min): ``repair.rpt`` equal to rel1's
  and rel3's figures (legalized -23.8 ps, TNS -1.9 ns, hold +5.8 ps,
  8,411 hold buffers).
* First global route (again, at 100cd10) 23:48 to 23:52.
* Repair on it to 00:35 (43.5 min at 8 threads, beside the repeat probe;
  rel1 17 min). ``grt_repair.rpt``: global route -104.1 ps, TNS -15.26
  ns; after setup repair -24.9 ps; 974 + 3 hold buffers; legalized
  (guides of the old route) -183.1 ps, TNS -11.47 ns, hold +5.0 ps.
  rel1's record: -193.8 ps on the guides, 1,013 + 12 hold buffers,
  legalized -114.1 ps, TNS -5.37 ns. From here rel4 differs from rel1.
* Second global route 00:36 to 01:26 (``route.rpt``): before its repair
  -201.5 ps, TNS -13.50 ns on 337 endpoints (rel1 -135.0 ps, rel3 -293.4
  ps); after one round (21 cells) -18.4 ps; 149 hold buffers; after the
  Vt swaps -16.4 ps, TNS -0.06 ns (rel1 -15.4 ps); hold -7.0 ps (worst
  of SS and FF, ``scan_en`` free); overflow 0; route gate passed.
* Detailed route from 01:26 at 14 threads.

Repeatability
-------------

Excerpts: ``runs/probes/repeat_rel4.txt``. Commands, from the project
root at 100cd10 with a copy of the stage's input database under the probe
folder:

* ``make ROUTE_BUILD=<probe> <probe>/groute1/okabena_flr_grt.odb``;
* ``make ROUTE_BUILD=<probe> -o <probe>/groute1/okabena_flr_grt.odb
  <probe>/grt_repair/okabena_flr.odb``;
* ``make ROUTE_BUILD=<probe> -o <probe>/grt_repair/okabena_flr.odb
  <probe>/route/okabena_flr_grt.odb`` (second global route);
* ``runs/probes/dump_place.tcl``, ``runs/probes/dump_nets.tcl``,
  ``runs/probes/mirror.tcl``, ``runs/probes/mirror_dpl.tcl``;
* ``runs/probes/grt_repair_prelegal.sh <probe>``, then the grt_repair
  rule's command as ``make`` printed it in rel4's log, with
  ``<probe>/grt_repair_prelegal.tcl`` for ``flow/grt_repair.tcl`` and the
  probe's folders for its input and output.

Findings:

* The first global route repeats bit for bit: two runs on rel4's repair
  database gave databases with the same MD5.
* The repair on the first global route does not: two runs on one
  first-global-route database (same MD5) gave the same log, line for
  line, up to the ``optimize_mirroring`` after the last
  ``detailed_placement`` (HPWL after 1,200,250.0 against 1,200,249.9 um;
  52,082 instances mirrored in both). The databases differ in the
  orientation of 4 of 139,201 instances (same masters, same locations):
  ``_182494_``, ``clock_gate_NW3_1_2``, ``clock_gate_delay_82``,
  ``u_dpath.u_rx.s2_data[254]``.
* The second global route does the same: two runs on one repaired
  database (rel4's and the probe's, 6 threads) gave the same log up to
  the ``optimize_mirroring`` after the incremental repair's
  ``detailed_placement`` (52,235 against 52,233 instances mirrored); the
  global route after it then differs (1,166,332 against 1,173,340 vias).
* ``optimize_mirroring`` alone repeats: run again on a saved database (2
  runs on rel4's repair database, 4 on its grt_repair database, 8
  threads), every orientation was equal; so does ``detailed_placement``
  followed by ``optimize_mirroring`` on rel4's grt_repair database (4
  runs, 52,080 mirrored each). Both grt_repair databases have the same
  instances and nets in the same order, with the same connections,
  masters and locations (``runs/probes/dump_place.tcl``,
  ``runs/probes/dump_nets.tcl``).
* The repair before its legalization repeats; the legalization in its
  session does not. The stage cut before ``# LEGALIZE``
  (``runs/probes/grt_repair_prelegal.sh``), run twice at once on rel4's
  first-global-route database, wrote two databases with the same MD5 and
  equal logs. Legalized in a fresh session each
  (``runs/probes/mirror_dpl.tcl``), both gave 52,080 mirrored, HPWL
  1,200,251.3 um and equal orientations, where the stage's own
  legalization, in the session of the repair, had given 52,082 and
  1,200,249.9 / 1,200,250.0 um and differed from these in 6 and 4
  orientations. So the in-session state after the threaded repair, which
  a write and read does not keep, changes the legalization.
* Fix to try (not made; it changes the stages that rel4 ran): write the
  repaired database and legalize (``detailed_placement``,
  ``optimize_mirroring``) in a session of its own that reads it, in the
  repair on the first global route and in the second global route's
  incremental round; judge it by two runs of each stage on one input.

State at stop 18's landing (23 to 24 Dec)
-----------------------------------------

* Detailed route from 01:26 UTC at 14 threads: its 0th iteration took 1 h
  00 min (rel1's whole detailed route 66 min), peak 23.7 GB by then; at
  02:50 UTC its first iteration had started (10%: 53,486 violations).
  Stopped at the landing with every other run.
* CI on a clean clone of 06b60e0 with an empty HOME (ci16, beside rel4
  and the probes): ``make ci`` 6 passed, 0 failed, 01:30 to 02:10 UTC.

Continued on 24 Dec
-------------------

* ``/var/cache/okabena/build_rel4`` was still there. ``/work/rel4`` moved
  to 3135419 (``git fetch`` of main; no flow file differs from 15208f4)
  and ``make signoff SIGNOFF_RECORD=--release`` started at 03:10 UTC (log
  ``/var/cache/okabena/rel4c.log``). ``make`` kept every stage to the
  second global route (input hashes unchanged) and started the detailed
  route again from the second global route's database.
* Beside it (all niced or at 2 to 6 threads): smoke test D of the
  Vt-swap ECO guard (``runs/probes/eco_vt_smoke/``), the own clock report
  on the routed database, the legalize-session repeat
  (``runs/probes/grt_repair_legalize/``), the three-session trial of the
  second global route (``runs/probes/groute_sessions/``), CI ci17.

Stages (database times, UTC, 24 Dec):

* Detailed route and fill 03:10 to 06:02 (2 h 43 min at 14 threads; rel1
  66 min): 0 violations after 5 iterations (0th 42.6 min, 40,910
  violations; 1st 57.4 min, 7,590; 3rd 305), 1,369,028 um of wire,
  1,531,893 vias, peak 25.3 GB.
* Own clock report (probe: ``scripts/clock_report.tcl`` on
  ``build/route/okabena_flr.odb`` and its SPEF, SS): insertion 333.9 ps
  (``u_dpath.u_rx.s1_data[430]``), skew 60.1 ps, SRAM pins 282.9 to 331.4
  ps, exports 150.8 / 136.5 ps: CLOCK PASS. rel3 read 355.0 ps at the
  same point of its flow's end (tag bank 4).
* Extraction 06:05. ECO shift session to 06:15: hold in shift -47.6 to
  +10.0 ps, 955 cells. Func session to 06:40: on entry -64.5 ps (rel1 -76.9 ps), after
  ``repair_design`` -73.1 ps, after setup repair -23.1 ps,
  TNS -0.12 ns (rel1 -6.2 ps, rel3 -14.4 ps), hold +10.0 ps; 14 leaves
  split, 13 drivers moved; 1,342 cells. Second shift session to 06:46:
  -27.3 to +10.0 ps, 551 cells.
* Incremental ECO route from 06:46 at 12 threads: landing check 802 s
  (93 pins off the access points, 90 nets freed), 4,996 nets routed
  globally, detailed route 0th iteration 40 min (10,684 violations), 0
  violations after 4 iterations; 1 h 51 min in all (detailed route 1 h 35
  min, peak 26.7 GB; rel1 40 min), database 08:37, SPEF 08:40.
* Vt-swap ECO, func session at SS (15208f4's ``flow/eco_vt.tcl``) from
  08:40: the setup rounds made 4,753 swaps to SL in six rounds and setup
  stayed at -60.8 ps at SS (``scan_en`` 0); the clock leaf step then
  slowed ``eco_leaf_5_buf`` (a leaf buffer that the ECO's func session
  split off, BUFx16f SL to L) for ``u_rx_buffer.entry[1349]``: -60.85 to
  -56.61 ps at the endpoint, WNS -57.6 ps. Stopped at 08:45 at the landing,
  before its report (log lines:
  ``runs/rel4_excerpts/eco_vt_func_partial.txt``). rel1's stage started
  at -4.4 ps; the worst endpoint here sits under a leaf that the ECO
  split, so the split's clock arrival on the routed wires is the first
  suspect (not yet read).

State at this landing
---------------------

* Stopped at 08:45 UTC inside the Vt-swap ECO's func session (its
  database not written). Every stage to the incremental ECO route and its
  SPEF is in ``/var/cache/okabena/build_rel4``.
* Setup at SS on the ECO route's SPEF is about -60 ps, where the Vt-swap
  ECO can close only a few ps: rel4 will not pass sign-off ``slack``
  without a change to the ECO (its leaf splits) or to the stages before
  it.
* Not reached: the rest of the Vt-swap ECO (func_hold, shift), the
  final stage, the views, the own checks, sign-off and the record.
* ``make signoff SIGNOFF_RECORD=--release`` in ``/work/rel4`` with
  ``build`` linked to ``/var/cache/okabena/build_rel4`` continues from the
  last database written, where the folder is still there. The flow files
  of main after 3135419 differ (3293a3b, d60945f): a checkout of main
  would run the first global route's repair and every later stage again.
