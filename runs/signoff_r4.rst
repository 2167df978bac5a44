Run signoff5: the whole sign-off run on run r4's final database
================================================================

``signoff run signoff/okabena_flr.toml -j 14 --record --out build/signoff/okabena_flr``
on ``build/final`` of run r4 (RTL 655d093, flow of commit ed3fdd3:
repair on the first global route's parasitics, second global route,
detailed route, ``make final FINAL_SOURCE_ODB=build/route/okabena_flr.odb``;
``runs/r4_655d093.rst``), started 21:16 UTC on 2026-12-21. The project's
own checks ran beside it, one at a time (``make clock_report scan_flush
analog-ir layout-figures views-check`` on ``build/final``).

Printed (checks in the order they finished)
-------------------------------------------

* PASS: ``lock``, ``rebuilt``, ``design``, ``bench`` (35 s), ``size``,
  ``structure``, ``coverage``, ``placement``, ``mutants``, ``equiv``,
  ``crossings``, ``gatesim`` (573 s), ``power`` (1,040 s), ``grid``
  (1,474 s), ``parasitics``, ``corners`` (1,708 s). ``frozen``: N/A (the
  configuration freezes nothing); ``antenna``: N/A (the kit has no antenna
  rules).
* FAIL ``drc`` (1,446 s) and ``lvs`` (1,587 s), outside the pending list::

    fail gds/wires: 2708446 wires, vias or pins of the database are missing from the GDS: on M1 at 122.371 2.430 um, ... and 2708441 more
    fail opens: 1 of 136948 nets open: VDD (_122046_/VDD on M1 at 142.452 50.490 um does not reach _158637_/VDD)

  Cause: two empty special wires of VDD, one from each global route's
  supply patch (``flow/supply_patch.tcl`` creates its wire also when it
  joins nothing), written by ``write_def`` as a bare ``+ ROUTED``.
  KLayout's DEF reader took ``ROUTED``, ``M6`` and ``288`` for via names
  (``build/final/gds.log``, warnings only) and the GDS lost the rest of
  the special net's wiring and more: 222.9 MB against 226.4 MB after the
  fix.
* OPEN ``electrical`` (1,700 s; pending row ``okabena_flr:electrical``)::

    fail slew/func/SS: 843 pins over; worst u_dpath.u_rx.s3_queue[1]$_DFFE_PP_/D 0.8427 ns (at most 0.32)
    fail capacitance/func/SS: 3 pins over; worst _173521_/Y 25.86 fF (at most 23.04), u_dpath.u_rx.completion_data[363]$_SDFF_PP0_/QN 48.74 fF (at most 46.08)
    fail slew/func/TT: 284 pins over; worst _167732_/A 0.7712 ns (at most 0.32)
    fail slew/func/FF: 160 pins over; worst _167732_/A 0.7571 ns (at most 0.32)

  ``shift`` the same; capacitance 3 pins at every corner.
* OPEN ``slack`` (1,706 s; pending row ``okabena_flr:slack``), 33 of 42
  items::

    fail setup/func/SS: -0.56341 ns, u_dpath.u_rx.u_queue.read_pointer[1] to u_dpath.u_cplbuf.stage_data[131]; 1960 of 44124 endpoints miss, by 85.57 ns in all
    fail setup/func/TT: -0.26856 ns, same path; 28 endpoints, 2.174 ns
    fail setup/func/FF: -0.10679 ns, u_dpath.u_tagtab.g_bank[3].u_bank.u_macro/rdata_out[0] to u_dpath.u_rx.count_cpl_dropped; 3 endpoints
    fail hold/func/SS: -0.015684 ns, u_dpath.u_cplbuf.g_queue[1].u_queue.slot[1][26] to slot[2][26]/SI; 19 endpoints
    fail hold/func/TT: -0.031971 ns, slot[1][11] to slot[2][11]/SI; 31 endpoints
    fail hold/func/FF: -0.039048 ns, slot[1][11] to slot[2][11]/SI; 173 endpoints
    fail hold/shift/SS: -0.060229 ns, scan_in[14] to u_ring.u_cfg_transfer.held[414]/SI; 24 endpoints
    fail hold/shift/TT: -0.047467 ns, same; 61 endpoints
    fail hold/shift/FF: -0.043303 ns, same; 230 endpoints

* OPEN ``rtl`` (2,782 s; pending row ``okabena_flr:rtl``): 3,586 of
  21,044 registers' next states and 192 of 2,346 macro inputs differ;
  630 RTL registers and 551 netlist registers without a partner. The same
  figures as the probe on ``build/grt_repair`` before the run.

* PASS ``ir`` (4,251 s): static drop with the bump map's feed points
  (``build/signoff/okabena_flr/ir/*.log``): VDD 16.4 mV (2.34%), VSS
  13.5 mV (1.93%), VDDA 1.30 mV (0.19%), VSSA 1.47 mV (0.21%), against 3%
  (final2 on the old grid: 5.21% / 4.40%). The own estimate of the new
  grid with final2's power read 2.39% / 1.93% (``runs/ir_grid_trials.rst``).
  The pending row ``okabena_flr:ir`` was retired before this run.
* PASS ``macros`` (4,257 s), ``exceptions`` (4,294 s), ``constrained``
  (4,295 s, note: ``rst_n`` timed by set_max_delay alone), ``sdc``
  (4,314 s).
* OPEN ``clocks`` (4,295 s; pending row ``okabena_flr:clocks``), 11 of 13
  items: port-register skew passes at every corner (final2: 64.7 ps at
  SS)::

    fail slew/func/TT: 180.81 ps (at most 60), u_dpath.u_cplbuf.bank_function[2][7]$_DFFE_PP_/CLK; 74 of 21276 pins over
    fail slew/shift/TT: the same

* PASS ``routing`` (5,226 s): 5 of 5 items; note: nets with a non-default
  rule were held to the LEF's spacing. PASS ``goals`` (6 of 6). N/A
  ``levels`` (no hardened block), ``faults`` (none listed), ``record``
  (19 figures written to ``runs/signoff.csv``, not compared: the first
  record).
* Figures printed: ``synth_cells=1.0806e+05 die_area_um2=57730
  core_area_um2=55632 cell_area_um2=18317 wire_length_um=1.3167e+06
  power_mw=179.82 setup_slack_ns=-0.56341 hold_slack_ns=-0.060229
  timed_endpoints=91083 exceptions=22 excepted_endpoints=10214``.
* Verdict, 22:43 UTC (1 h 27 min)::

    SIGNOFF FAIL okabena_flr (not signed off): 23 passed; failed: drc, lvs; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Worst paths (``build/signoff/okabena_flr/timing/func/*/``)
----------------------------------------------------------

* Setup at SS, -563.4 ps: ``u_dpath.u_rx.u_queue.read_pointer[1]``
  launched at 323.3 ps, captured at 264.7 ps (+ 1 ns). Data: a BUFx2_SLVT
  into 38.9 fF, a BUFx2 into 67.7 fF (375 ps slew), the next BUFx2_R at
  458.8 ps of cell and wire delay, then ``wire21078`` (BUFx2_L into
  52.5 fF, 346 ps slew) and 355.0 ps to the D pin. Single BUFx2 stages
  drive long nets of 50 to 68 fF: the slew repair ran on the first global
  route's guides; the route of the second differs.
* Hold at FF, -39.0 ps: the scan link ``slot[1][11]/QN`` to
  ``slot[2][11]/SI`` of the completion buffer's queue 1, no cell between.
  The capture flop's clock gate (``_186540_``, ICGx1_R) adds 76.3 ps, the
  launch flop's (``_186539_``) 24.9 ps: 77 ps of skew between two gated
  branches one slot apart.
* Hold in ``shift`` at SS, -60.2 ps: ``scan_in[14]`` to
  ``u_ring.u_cfg_transfer.held[414]/SI`` through one BUFx4 (48 ps): the
  port's minimum input delay against the ring-clock flop.

Own checks beside the run (``build/own_checks_r4.log``)
--------------------------------------------------------

* ``clock_report`` FAIL (``build/cts/clock_report_*.log``, extracted SPEF
  of ``flow/final.tcl``): 19,842 flops, 26 SRAM clock pins, 1,528 buffers
  on the way::

    SS: insertion_max_ps 409.6 bound 350 MISS, min 287.9, mean 316.7, SRAM 302.3 to 364.3, skew_ps 121.7 bound 80 MISS, clk_out_w 147.1 ok, clk_out_e 130.2 ok
    TT: insertion_max_ps 342.6 ok, skew_ps 117.7 MISS, clk_out_w 111.1, clk_out_e 100.9
    FF: insertion_max_ps 306.8 ok, skew_ps 114.0 MISS, clk_out_w 91.3, clk_out_e 85.1

  Latest sink ``u_dpath.u_cplbuf.bank_function[2][7]``, earliest
  ``bank_function[7][5]``: one register array behind clock gates.
* ``scan_flush`` PASS: 16 chains, longest 1,417, every bit compared, 0
  wrong, 0 unknown (final netlist).
* ``analog-ir`` PASS: VDDA 1.220 mV (0.174%), VSSA 1.400 mV (0.200%)
  against 2%, PLL 2 mW, 6 feed points each.
* ``layout-figures`` PASS: utilization 60.07% (cells, taps and macros
  over 55,631.7 um2), 141,944 standard cells (7,498 taps, 37,930 buffers
  and ties, 685,015 fillers not counted), 96,516 logic cells (2.01 x
  48,000), SLVT 8.62% (bound 28%), 19 macros.
* ``views-check`` FAIL: LEF and Liberty pins and the die agree; 1,350 of
  1,404 clocked inputs have no setup or hold arc at SS, TT and FF; 55 of
  1,418 outputs have a clock-to-output arc (pending row ``views``).

GDS fix and its checks
----------------------

* ``flow/final.tcl`` removes empty special wires before it writes the
  database and DEF (2 removed on r4); the GDS stage fails when KLayout
  reports an invalid via name and removes the GDS. On r4's old DEF the
  stage fails (``make .../gds_bad/final/okabena_flr.gds``: exit 2, three
  ``Invalid via name`` lines, no GDS left).
* ``make /var/cache/okabena/final_fix/final/okabena_flr.gds
  ROUTE_BUILD=/var/cache/okabena/final_fix
  FINAL_SOURCE_ODB=build/route/okabena_flr.odb``: the same routed
  database, 2 empty special wires removed, GDS 226.4 MB, no invalid via.
* ``signoff run --only drc,lvs -j 2`` on that database and GDS (a scratch
  copy of ``signoff/okabena_flr.toml`` with only ``[files] odb`` and
  ``gds`` changed, ``--out /var/cache/okabena/probe_gds/out``): ``lvs``
  PASS, 7 of 7 items (321 s); ``drc`` PASS, 3 of 3 items (3,116 s; the
  deck on 120 of 600 windows; 115,921 markers in 17 rules that stock
  blocks break too, not judged, against 68,281 in 15 on the faulty GDS).

Run signoff6: the whole run again on the fixed GDS
--------------------------------------------------

* ``build/final`` replaced by the fixed final stage's files of the same
  routed database (``/var/cache/okabena/final_fix/final``: database, DEF,
  netlist, SPEF, GDS); signoff5's folder kept as
  ``build/signoff/okabena_flr_signoff5``.
* The three pending rows for signoff5's GDS fault (``drc:gds/wires``,
  ``lvs:gds/wires``, ``lvs:opens``) removed before the run, since the
  ``--only drc,lvs`` probe passed on this GDS.
* ``signoff run signoff/okabena_flr.toml -j 14 --out build/signoff/okabena_flr``
  (no ``--record``: ``record`` compares with signoff5's
  ``runs/signoff.csv``), started 22:55 UTC; stopped at 00:31 UTC for the
  session's landing, while ``ir`` and ``routing`` (tile 17) ran.
* Printed: ``drc`` PASS 3 of 3 (1,522 s), ``lvs`` PASS 7 of 7 (2,065 s);
  ``power`` (2,311 s), ``macros`` (5,306 s), ``exceptions``,
  ``constrained``, ``sdc`` (5,479 s) and the function and logic checks
  PASS; ``rtl``, ``slack``, ``electrical``, ``clocks`` OPEN with
  signoff5's figures (``build/signoff_r4b.log``, not committed). Not
  printed: ``ir``, ``routing``, ``goals``, ``levels``, ``faults``,
  ``record``.
* Verdict::

    (not printed when this record was written)
