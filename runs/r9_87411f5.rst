Runs r9 and r9e: RTL 87411f5 with the tree-stage fix, routed, timing ECO, sign-off
====================================================================================

Run r9 is r8's scan database with the tree stage of cf93342 (its stages to
the second global route: ``runs/r8_87411f5.rst``). This record takes it
from the second global route through the detailed route, the final stage
and sign-off, and adds run r9e: the scripted timing ECO of r9's routed
database. Build folders under ``/var/cache/okabena`` (not committed):
``build_r9`` (r9, from ``/work/main`` with ``build`` linked there) and
``build_r9e`` (clone ``r9e_src``; r9's route stage linked in, its own SPEF,
ECO, final and sign-off folders).

Run r9: detailed route, final stage, sign-off signoff_r9
--------------------------------------------------------

* Detailed route of the second global route (route gate PASS at -10.2 ps,
  overflow 0): 02:31 to 03:34 UTC, 57 min 46 s in the router at 14
  threads, peak 25.5 GB; 0 violations; 1,365,063 um of wire, 1,527,381
  vias.
* Final stage and GDS: 1 min 40 s (``FINAL_SOURCE_ODB`` the routed
  database; flow of 85b89b4, the same stage files as cf93342).
* ``signoff run signoff/okabena_flr.toml -j 12 --record`` (signoff_r9),
  03:36 to 04:43 UTC, beside run r9e's ECO. Stopped by hand after
  1 h 07 min while ``routing`` ran: the ECO route (26.1 GB) and
  sign-off's ``routing`` session (10.1 GB) and its runner (10.7 GB) had
  left 1 GB of the machine's 47 GB. No verdict line and no
  ``runs/signoff.csv`` record were written; ``routing``, ``goals`` and
  ``record`` did not finish. The verdicts below are the log's.

signoff_r9 results (log ``/var/cache/okabena/signoff_r9.log``):

* The tree-stage defect of r8 is gone: ``gatesim``, ``structure``,
  ``equiv``, ``rtl``, ``crossings``, ``power``, ``ir`` and
  ``constrained`` failed only with "nothing fails under the pending row
  ...: remove the row"; every other item of these checks passed. The
  rows were removed (a0cac8d).
* Pass: lock, rebuilt, design, size, bench, coverage, placement, mutants,
  lvs, grid, drc, macros, parasitics, corners, exceptions, sdc.
* ``slack`` (37 of 42): setup -23.3 ps at SS in func (39 endpoints, TNS
  -0.28 ns; ``u_tagtab.scan_hit_row[0][3]`` to ``u_tagtab.valid[0][22]``);
  hold func FF -9.1 ps (20 endpoints); hold shift -69.7 / -63.7 /
  -63.9 ps at SS / TT / FF (11 / 130 / 225 endpoints;
  ``u_ring.u_status.acknowledge`` to ``u_ack_sync.stage1``).
* ``electrical`` (7 of 13): slew over 0.32 ns on 63 pins at SS, 14 at TT,
  12 at FF, in func and shift. Worst at SS
  ``u_clkrst.u_ring_mux/_4_/A2`` 0.522 ns and ``_2_/Y`` 0.506 ns; then
  the part clock gates' SE (0.460 ns), scan links (QN to SI) in
  ``u_rx.completion_data`` and ``_4_/B``.
* ``clocks`` (11 of 13): clock slew 114.45 ps at TT on 8 pins (bound
  60), worst ``u_dpath.u_rx_buffer.entry[1348]/CLK``, in func and shift.

Causes read on r9's and r8's databases
--------------------------------------

Probes in ``/var/cache/okabena/probe`` (OpenROAD scripts, not committed).

* Clock slew: on r8's final database and SPEF at TT the slow pin
  ``entry[1352]/CLK`` is on ``clknet_2_0_0__188181__part_8_gclk``, one
  BUFx16f leaf (driver at 108, 189 um) with five sinks at about 116, 200
  um and six at 113, 109 um: 30 ps of wire delay and 100.9 ps of slew at
  the far group. r9's global-route database has 23 leaf nets whose
  farthest sink lies over 40 um from the driver, 8 over 75 um (the
  ``u_cplbuf`` bank gates' 4-sink leaves, the part gates' leaves), the
  same net among them.
* Ring clock mux: ``u_clkrst.u_ring_mux/_4_`` (AO21x2) stands at 151, 181
  um by the ring; its A2 comes from ``_2_`` (INVx1 of ``test_mode``) at
  117, 85 um and its B from ``_3_`` (AND2x2 of ``test_clk`` and
  ``test_mode``) at 52, 54 um. func.sdc holds ``test_mode`` at 0, so the
  resizer takes both nets for constants; sign-off propagates slews
  through the case analysis. In shift the long B net makes the ring tree
  late: the ring-domain flops fed from the core tree miss hold.
* Part gates' SE: one BUFx24 drives 78 SE pins; the ECO's
  ``repair_design`` splits it (43 loads on a new buffer).
* Setup: 39 endpoints, worst through the tag table's scan-hit rows; no
  structural cause traced beyond the path.

Run r9e: timing ECO of r9's routed database
-------------------------------------------

Flow of a0cac8d with ``flow/eco_vt.tcl`` of 3359806 (clone ``r9e_src``):
``flow/eco.tcl`` in three sessions, the incremental ECO route, the
Vt-swap ECO, the final stage, whole sign-off.

* A first try (c7d7f59: two sessions, no test_mode-free repair) reached
  its ECO route and was stopped at 04:04 UTC for the ring mux fix.
* Session shift (constraints/shift.sdc, SS and FF): hold -69.7 ps before,
  228 hold buffers, +10.0 ps after; setup in shift +5,776.8 ps.
* Session func: long clock leaves 10 split, 13 leaf buffers moved to
  their sinks, 0 left; ``repair_design`` 59 resized, 256 buffers in 168
  nets; with ``test_mode`` free 2 slew misses and 4 long wires, 1
  resized, 6 buffers; setup at SS -23.3 to -2.9 ps (TNS -0.01 ns) by the
  resizer with 10 ps of margin; hold func to +10.0 ps (128 buffers);
  2,161 new or resized cells.
* Session shift2: hold in shift -15.9 ps after the func session, +10.0
  ps after 5 cells.
* 4,110 signal nets without wires to route (the resizer removes the wires
  of the nets it edits; the first count of the script read 0 for that
  reason and now counts the nets without wires).
* Incremental ECO route (``ECO_ROUTE_FULL=0``, 12 threads), 04:24 to
  05:06 UTC (42 min): pin access 259 s; 82 nets freed by the landing
  check; global route of the nets without wires 10 s; detailed route 35
  min (12,248 violations after the first pass, 595 after the second, 0
  at the end); no DRT-1231; peak 26.0 GB; 1,367,114 um, 1,541,397 vias;
  0 signal nets left without wires. The first finished incremental ECO
  route of the project (runs eco1, eco2 and eco4 stopped).
* Vt-swap ECO, first (flow/eco_vt.tcl of 3359806): extracted setup -3.2
  ps at SS, hold +4.4 ps; 95 swaps; setup -1.6 ps, hold +4.4 ps. The
  worst path (``u_tagtab.valid[2][52]`` to ``u_tagtab.offer_row[0]``,
  read on the final database of that version) ended at an L flop that
  the script had not swapped: it looked cells up by STA's names, which
  escape brackets, and missed every cell with a bracket in its name. Its
  final database went to a sign-off run that was stopped after 7 min
  (``gatesim``, ``rtl``, ``equiv``, ``crossings``, ``structure`` passed
  there); that run, started in the clone, had ``lock`` N/A (no
  ``../shared/lock`` beside the clone), so sign-off now runs from
  ``/work/main`` with ``build`` linked to ``build_r9e``.
* Vt-swap ECO, second (60dceb7: cells taken as objects): 162 swaps in one
  round, none in the second; setup +2.8 ps at SS, hold +1.1 ps (SS and
  FF, scan_en free); no size change set back; hold in shift not timed by
  the stage.

Sign-off of r9e (signoff_r9e, 60dceb7, from ``/work/main``)
-----------------------------------------------------------

* Final database of the second Vt-swap ECO: final stage 05:30 to 05:32
  UTC; ``signoff run ... -j 12 --record`` from 05:32; stopped by hand at
  05:54 after 22 min, to give run r9f the machine's memory (two whole
  runs at once would need about 44 GB of 47). Finished before the stop
  (log ``/var/cache/okabena/signoff_r9e.log``): lock, rebuilt, design,
  bench, size, structure, placement, coverage, equiv, crossings, mutants,
  rtl, gatesim, grid, lvs, drc, power, parasitics, corners, macros pass;
  ``electrical`` and ``slack`` fail; ir, clocks, constrained, exceptions,
  sdc, routing, goals not finished.
* ``slack``: setup -8.3 ps at SS in func (89 endpoints, TNS -0.23 ns),
  worst from the port ``qe_rx_ready`` to ``u_rx_buffer.entry[731]``; the
  stage had read +2.8 ps, since it read the SDC before the SPEF and the
  port budgets' reference pin (``at_mean_arrival``) was picked on
  estimated arrivals (sign-off's: ``u_tx.u_buffer.entry[774]/CLK``, 320.4
  ps at SS). Hold in shift -5.8 ps at TT (25 endpoints) and -15.5 ps at
  FF (83), ``u_ring.u_status.held[24]`` to ``err_status_ring[24]``: the
  ECO's last shift session had +10.0 ps on placement estimates of the new
  nets. Hold in func, setup at TT and FF: pass.
* ``electrical``: slew 0.335 ns at SS on 4 pins (``_148099_/A``,
  ``_137372_/A`` and two more), func and shift; r9: 63 pins up to 0.522
  ns. TT and FF, capacitance: pass.
* Own checks on the same final database (``/work/main``, make with ``-o``
  on every stage): clock report PASS, 338.1 / 62.9 ps at SS, 277.7 / 60.7
  ps at TT, 250.2 / 63.0 ps at FF, exports 150.8 / 137.9 ps at SS, 20,216
  flops and 26 SRAM clock pins; scan flush, VDDA/VSSA drop, layout
  figures and views check PASS.

Run r9f: the Vt-swap ECO in two sessions
----------------------------------------

Clone ``/work/r9f`` (c00a5a6), build folder ``build_r9f``: r9e's route
and ECO route databases linked in; the Vt-swap ECO, final stage, whole
sign-off and own checks run there.

* ``flow/eco_vt.tcl`` now: SDC read after the SPEF; a shift session
  first (hold in shift by swaps to a slower Vt, the cells listed); then
  the func session (setup swaps to SL, sparing the listed cells; drivers
  of nets over the slew limit to SL; hold in func checked).
* Order of the sessions: a first start ran shift, then func; the shift
  session read +9.4 ps before any swap and swapped nothing, so the order
  was turned (ea7d345): func first, shift last. Both restarts were
  stopped within minutes; their outputs were removed.
* Vt-swap ECO of ea7d345, func session: setup -15.1 ps at SS before (the
  SDC now read after the SPEF: the port paths from ``qe_rx_ready`` show),
  1,100 + 8 swaps to SL, +2.8 ps after; slew: 4 pins over the limit, 1
  driver swapped (the other drivers already SL); hold in func +5.3 to
  +0.1 ps; 1,109 swaps kept. Shift session: hold +5.3 ps read, 0 swaps.
  Wall time 7 min.
* Final stage 06:06 to 06:08 UTC; ``signoff run ... -j 12 --record`` from
  06:08 (signoff_r9f); pictures and own checks beside it.

signoff_r9f results (log ``/var/cache/okabena/signoff_r9f.log``; excerpts
``runs/signoff_r9f/``):

* Pass: lock (2 of 2), rebuilt, design, bench (17 of 17), size,
  structure (7 of 7), coverage, equiv (6 of 6), crossings (10 of 10),
  placement, mutants, rtl (6 of 6), gatesim (24 of 24), lvs (7 of 7),
  power, drc (3 of 3), grid, parasitics, electrical (13 of 13), corners.
* ``slack`` (40 of 42): setup passes at SS, TT and FF (least slack +2.8 ps
  at SS, ``runs/signoff_r9f/setup_func_ss.txt``, the same figure as the
  Vt-swap ECO read); hold in func passes (+0.1 ps at FF); hold in shift
  passes at SS and misses at TT, -5.8 ps (25 endpoints), and at FF, -15.5
  ps (83 endpoints, TNS -0.60 ns): ``u_ring.u_status.held[24]`` (core
  tree, behind clock gate ``_188195__part_3``, CLK at 205.5 ps at FF) to
  ``err_status_ring[24]`` (ring tree through the ring clock mux, CLK at
  277.5 ps).
* Cause of the shift miss: every shift-mode session of the ECO held
  ``scan_en`` at 1 by the SDC's case analysis, and an ICG with SE at 1
  passes no edge in OpenSTA, so the registers behind clock gates were
  untimed there (``signoff help closing``, asap7). A probe on r9f's final
  database with shift.sdc and ``scan_en`` free (its own paths false) read
  -15.5 ps at FF, the sign-off figure; with the case analysis the worst
  path to the same pin was +71.1 ps (a self loop). Fix (9a488c0): the
  shift sessions of ``flow/eco.tcl`` and ``flow/eco_vt.tcl`` leave
  ``scan_en`` free with ``set_false_path -from scan_en``; ``flow/eco.tcl``
  also reads the SDC after the SPEF. Test: the shift session on r9's
  routed database found 967 endpoints under its 10 ps margin (the old
  session 226), TNS -4.70 ns, and repaired them to +10.0 ps (1,037 cells
  new or resized); not routed, not signed off.
* Verdict: ``SIGNOFF FAIL okabena_flr (not signed off): 27 passed;
  failed: slack, clocks; not applicable: frozen, antenna, levels, faults,
  record``; 06:08 to 07:22 UTC (1 h 14 min at -j 12); 19 figures written
  to ``runs/signoff.csv`` (setup_slack_ns 0.002788, hold_slack_ns
  -0.015539, power_mw 192.879, wire_length_um 1.36711e+06, cell_area_um2
  18835.2, timed_endpoints 92847).
* ``clocks`` (11 of 13): clock slew 70.1 ps at TT on 2 of 21,650 pins
  (``u_dpath.u_cplbuf.bank_function[4][7]/CLK``), func and shift; r9
  114.5 ps on 8 pins. Not traced further in this session.
* Further passes: ir (VDD 2.34%, VSS 1.70%, VDDA 0.19%, VSSA 0.21%),
  macros, exceptions, constrained (19 of 19), sdc (22 of 22), routing
  (5 of 5), goals (7 of 7).
* Own checks on r9f's final database (``/work/r9f``, make with ``-o`` on
  every stage), 06:08 to 06:30 UTC: clock report PASS (338.1 / 62.9 ps at
  SS, 277.7 / 60.7 ps at TT, 250.2 / 63.0 ps at FF, exports 150.8 /
  137.9 ps at SS; the tree is r9e's), scan flush PASS (16 chains, longest
  1,424), VDDA / VSSA 0.174% / 0.200% PASS, layout figures (141,177
  standard cells with 7,564 taps, 35,441 buffers and ties, utilization
  61.01%, SLVT 12.26%), views check PASS. Pictures in ``doc/`` are r9f's
  (``make -f flow/pictures.mk pictures``).

Not done, and why
-----------------

* No run with the shift-session fix of 9a488c0 is routed or signed off:
  the ECO, its route and a sign-off take about 2 h 30 min, past this
  session's landing.
* signoff_r9 and signoff_r9e stopped before their verdicts (memory).
* The two remaining clock-slew pins were not traced.
* The release run of issue 12 was not started.

Local CI
--------

* ci12: ``bash .ci/run`` on a clean clone of 99c7ec0 with an empty HOME
  (``env -i`` with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE): ``make ci`` 6
  passed, 0 failed, about 9 min; its sign-off subset had ``lock`` N/A
  there (no ``../shared/lock`` beside the clone).
