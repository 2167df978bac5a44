Run rel5: every stage from an empty build folder at RTL d9e22c2
==============================================================

First layout of the RTL, constraints and flow of issues 24 to 26. Started
in the session of 24 Dec; not finished at its landing (see State at the
landing).

Setup
-----

* ``git clone /work/main /work/rel5`` of the integration branch; ``build``
  linked to the empty ``/var/cache/okabena/build_rel5`` (not committed).
  ``make signoff`` (log ``/var/cache/okabena/rel5.log``). Threads as
  ``flow/*.mk`` pin them.
* First start at 7ed051d, 21:24 UTC; stopped at 21:54 in the tree stage,
  after its placement read -128.1 ps from ``u_clkrst.u_core_reset.stage2``
  to ``pcie_rx_np_ok`` through five buffers of the reset tree (the port
  gate of item 4); excerpts ``runs/rel5_excerpts/place_7ed051d*.txt``.
  d9e22c2 gives each side's port gates a copy of the reset flop.
* The first start's repair session (on its tree database of 21:53) was
  not stopped with its ``make`` and ran beside the second start until
  22:44, when it was found and stopped before it wrote a database; both
  wrote ``build/repair/repair.log`` from 22:22. Its last line there: after
  setup repair -116.4 ps, TNS -0.4 ns (7ed051d's RTL, 2,863 s). Lines with
  a session time under 1,300 s are the second start's.
* Second start at d9e22c2, 21:54 UTC: synthesis ran again (RTL changed).
  Later commits change no stage input (bench, model, documents).
* Beside it: sign-off's CI groups on the integration branch
  (``signoff run --only lock,design,bench,coverage,mutants``, -j 6), the
  bench seed sweeps, helpers' Verilator and Icarus runs (4 threads each).

Trial t7 before it (9066d9f's RTL, the new port budgets)
--------------------------------------------------------

* ``make repair`` on a clone of 9066d9f with ``constraints/func.sdc`` of
  72ec478 (``/var/cache/okabena/build_t7``), 18:22 to 20:19 UTC.
* Tree stage: the offsets read with no clock parasitics (SDC sourced before
  ``estimate_parasitics``) gave 114.0 ps west at SS; with them 47.5 ps west,
  65.7 ps east at SS (83.0 / 106.2 ps at FF). 72ec478 makes the repair and
  global-route stages read the offsets again after their parasitics.
* Repair (``runs/rel5_excerpts/t7_repair_9066d9f_sdc.txt``): after
  ``repair_design`` -206.2 ps, TNS -282.8 ns; legalized -88.7 ps, TNS
  -124.5 ns (rel1: -23.8 ps, TNS -1.9 ns); 9,920 hold buffers (rel1 8,411).
* Violating endpoints after it, by startpoint
  (``runs/rel5_excerpts/t7_repair_groups.txt``): ``qe_rx_ready`` 1,972
  (-72.0 ps), ``pcie_tx_ready`` 570 (-32.4 ps), then internal groups of
  58 or fewer. The ready inputs chose between the hold and pop contents of
  every ``port_buffer`` entry flop (about 1,400 a buffer); 213abff gives
  ``port_buffer`` read and write pointers, so they drive 43 and 55 flops.

Stages (database times, UTC)
----------------------------

* Synthesis 21:58: 100,995 cells (91,405 logic, 9,588 buffers), SLVT 8.6%
  (rel1: 109,149 cells).
* Placement 22:10 (``runs/rel5_excerpts/place_d9e22c2.txt``): 52.69%,
  WNS -96 ps, TNS -0.70 ns (ideal clocks; r8 and rel1 -77 ps, TNS -10.4
  ns); worst ``u_rx_buffer.head_made_ur`` to ``qe_rx_eop`` (-96 ps), then
  ``u_iso.frozen`` to ``u_cplbuf.merge_function`` (-76 ps); no ready-port
  path among the worst ten. Global-route estimate 1 overflow.
* Scan 22:12; tree 22:22: exports 148.2 / 169.4 ps at SS (placement estimate).
* Repair: offsets read with the tree's parasitics 42.0 ps west, 60.2 ps
  east at SS (79.3 / 102.5 ps at FF); after ``repair_design`` -144.4 ps,
  TNS -55.4 ns (t7: -206.2 ps, -282.8 ns).
* Repair to 23:07 (``runs/rel5_excerpts/repair.rpt``): after setup repair
  -19.4 ps, TNS -0.1 ns; 10,844 hold buffers (rel1 8,411); legalized
  -78.6 ps, TNS -2.2 ns, hold +4.4 ps (rel1: -23.8 ps, -1.9 ns).
* Worst path after the repair (``runs/rel5_excerpts/repair_worst_path.txt``):
  ``u_rx_buffer.select_data[16]`` (clock 368.9 ps) to ``qe_rx_data[345]``,
  -78.6 ps at SS, through three hold buffers (about 150 ps at SS) that hold
  repair at FF put there for the output minimum of -102.5 ps (east offset
  at FF: export 114.3 + 200 - mean 211.8 ps). The 200 ps neighbour tree at
  FF is the requirements' single figure; at SS the east offset is 60.2 ps.

State at the landing of 24 Dec
------------------------------

* First global route 23:10: overflow 0; setup -413.6 ps, TNS -40.53 ns at
  SS (rel4: -104.1 ps, TNS -15.26 ns); offsets on its guides 34.7 ps west,
  39.8 ps east at SS (74.8 / 84.9 ps at FF).
* Repair on it, stopped at 23:27 UTC for the landing: after
  ``repair_design`` -154.5 ps, TNS -47.31 ns; hold +5.1 ps after its first
  hold pass. Its paths were not read.
* Stopped with its ``make`` at 23:27 UTC, before the landing. ``make signoff`` in ``/work/rel5``
  continues from the last written stage (the repair on the first global
  route) where ``/var/cache/okabena/build_rel5`` is still there.

Restart from the repair (session of 24 to 25 Dec)
-------------------------------------------------

* The build folder survived. Read first (probes under
  ``/var/cache/okabena/probe_rel5``, not committed): the first global
  route's worst paths (-413.6 ps, ``u_cplbuf.g_queue[1].u_queue.count[0]``
  to ``u_cplbuf.merge_header[47]`` through an AND3x1 into 23.6 fF, 376 ps
  slew, and an AO21x1 into 28.9 fF, 469 ps: the repair on the first global
  route's work), and ``ref_clk``'s net: one BUFx4 at the port drove
  ``u_pll/REFCLK`` and the 11 ``u_clkrst`` flops of item 10, 126 um away,
  39.6 fF, 270 ps of slew at their clock pins at SS (sign-off's clock-pin
  limit at ASAP7: 60 ps at TT).
* Port registers against the mean (repair database, SS, placement
  estimate): 4,808 registers, -25.7 to +32.2 ps; none over 50 ps.
* c6a5830: the neighbour's tree 200 ps at SS, 160 ps at TT, 140 ps at FF
  (``doc/constraints.rst``, Port budgets); the flow's output minima take
  the fast corner's offset; ``flow/repair.tcl`` builds the ``ref_clk``
  branch (one BUFx6f_ASAP7_75t_SL at the flops' centroid).
* ``make -o build/place/okabena_flr.odb -o build/scan/okabena_flr.odb -o
  build/scan/chains.tsv -o build/cts/okabena_flr.odb -o
  build/synth/okabena_flr.v -o build/floorplan/okabena_flr.odb signoff``
  in ``/work/rel5`` at c6a5830, from 23:50 UTC (log
  ``/var/cache/okabena/rel5b.log``). The ``-o`` keep synthesis to the
  tree: ``constraints/func.sdc`` is their input (placement hashes it), but
  before the tree the offsets are the planned ones, unchanged, and no
  stage before the repair repairs hold. Later commits pulled into
  ``/work/rel5`` change the bench, documents and ``scripts/handoff_views.tcl``
  comments only.
* Repair (``runs/rel5_excerpts/repair_c6a5830.rpt``): offsets on the
  tree's parasitics 38.4 / 59.6 ps at SS, 17.4 / 42.7 ps at FF (west /
  east); after setup repair -19.4 ps, TNS -0.1 ns (as before); 8,566 hold
  buffers (10,844 at 200 ps at FF); legalized -27.7 ps, TNS -0.5 ns, hold
  +4.4 ps (before: -78.6 ps, TNS -2.2 ns).
* First global route: overflow 0, -261.8 ps, TNS -33.55 ns at SS (before:
  -413.6 ps); offsets 34.6 / 39.6 ps at SS, 14.8 / 24.8 ps at FF.
* Repair on it: after ``repair_design`` and hold repair -243.3 ps; after
  setup repair -38.6 ps, TNS -0.54 ns; 8 hold buffers after it; hold
  +5.0 ps.
* Legalized in its own session (``grt_repair.rpt``, guides of the old
  route): -38.6 ps, TNS -0.29 ns; hold -31.9 ps on the old guides.
* Second global route (``runs/rel5_excerpts/route_c6a5830.rpt``), 00:59 to
  01:25 UTC: before its repair -99.1 ps, TNS -3.29 ns (worst of SS and FF);
  after the incremental round (77 cells) -10.0 ps; 42 hold buffers; after
  the Vt swaps -4.9 ps, TNS -0.01 ns; hold -2.5 ps (scan_en free);
  overflow 0 (rel4: -16.4 ps, hold -7.0 ps). Detailed route from 01:25 UTC
  at 14 threads.
* Detailed route 01:25 to 02:50 UTC (router 5,114 s at 14 threads):
  57,071 violations after the 0th iteration, 0 at the end.
* First ECO round (``build/eco``): shift session hold in shift -41.7 to
  +10.0 ps (558 cells); func session on entry -40.3 ps, hold -8.3 ps;
  setup repair to +10.1 ps on estimates; 20 long clock leaves split, 23
  drivers moved; 1,337 cells new or resized; second shift session; ECO
  route 03:09 to 04:00 (12,059 violations after its 0th iteration, 0 at
  the end; 99 nets freed by the landing check; no DRT-1231).
* Vt-swap ECO (``eco_vt_*.rpt``): func at SS -4.6 to +2.4 ps (16 swaps),
  9 pins over the slew limit after 6 drivers swapped to SL (worst
  ``_095219_/A`` 386 ps against 320: an SDFHx1 QN of
  ``u_rx.completion_data[311]`` into a scan link beside it and an INVx2
  89 um away); clock insertion 342.0 ps, skew 65.4 ps at SS (late derate
  divided out); hold in func at FF -28.8 ps (scan_en free); hold in shift
  at FF -28.8 to -20.6 ps (23 swaps), at SS +14.4 ps.
* Final stage and GDS 04:13 UTC (GDS 229.6 MB).

Sign-off signoff_rel5 (04:13 to 05:36 UTC, -j 8)
------------------------------------------------

* ``make signoff`` ran ``signoff run signoff/okabena_flr.toml -j 8 --out
  build/signoff/okabena_flr --record`` on the final database of the first
  ECO round. Items: ``runs/signoff_rel5/items.txt`` (written by
  ``scripts/report_items.py`` from its report.json).
* SIGNOFF FAIL, 25 passed; failed ``gatesim``, ``slack``, ``clocks``,
  ``electrical``; not applicable: frozen, antenna, levels, faults, record.
* ``gatesim``: 23 of 24; the final netlist's ``+test=scan_mode`` fails at
  every seed: "flr_pll: FBDIV 10 -> 0 at 2792403 while RST 0 -> 1". The
  scan shift loads ``PLL_CTRL`` with shift data; at the ``ref_clk`` edge at
  which ``RST`` rises, the divider register loads the ring divider (0) in
  the same edge (``rtl/clkrst.sv``: the load condition is the synchronized
  reset, not ``RST``). The RTL and synthesized netlists pass only because
  their event order puts ``RST`` first. An RTL fault; mend: load only while
  ``RST`` already reads 1 (not made: it needs a new layout).
* ``slack``: setup met at every corner (func +2.4 / +107.1 / +148.6 ps at
  SS / TT / FF); hold -7.5 ps at TT and -20.6 ps at FF in func and shift,
  ``u_ring.u_status.cpl_dropped[25]`` QN to ``req_unclaimed[26]`` SI (a
  scan link; 7 endpoints at FF).
* ``electrical``: slew 0.386 ns at ``_095219_/A`` (at most 0.32), 9 pins,
  in func and shift at SS.
* ``clocks``: clock-pin slew 62.9 ps at TT (at most 60) at
  ``u_ring.u_status.cpl_dropped[1]/CLK``, 19 pins; the other 11 items
  pass (port-register skew 54.0 ps is sign-off's figure).
* Passed: lock, rebuilt, design, size, structure, bench 17 of 17,
  coverage, equiv 6 of 6, crossings 11 of 11, placement, rtl, grid, lvs 7
  of 7, power (190.4 mW), mutants, parasitics, corners, drc 3 of 3,
  macros, exceptions, constrained, sdc, ir (2.33%), routing, goals.
* Sign-off's figures: clock latency 369.3 ps and skew 95.6 ps (its own
  measure, with derates); utilization 60.03%; 125,962 placed cells.
* ``--record`` rewrote ``runs/signoff.csv`` in ``/work/rel5``; not
  committed: the record stays rel2's, the last signed-off run.
* The own checks inside ``make signoff`` did not run: their sub-make (no
  ``-o`` reaches it) found ``constraints/func.sdc`` newer than the stages
  and reran synthesis (04:13 to 04:17; same 100,995 cells), placement,
  scan and the tree (04:40) in ``/work/rel5/build``, and was stopped in
  the repair at 05:01 before it wrote a database. The final database and
  the ECO stages were not touched; the rerun stage files of synthesis to
  the tree are not the ones the final database descends from, and were
  not compared with them.

Second ECO round (ee7c8dc, 04:12 to 05:36 UTC)
----------------------------------------------

* ``make ROUTE_BUILD=/work/rel5/build -o .../eco/okabena_flr_vt.odb -o
  .../eco/okabena_flr.spef .../eco2/okabena_flr_vt.odb`` from
  ``/work/int`` (rules of ee7c8dc; ``flow/eco.tcl`` of 6b48842 from the func
  session on, after the first try stopped at ``eco_leaf_0_buf``, a name the
  first round had made; the shift session's database was kept with
  ``-o``). Log ``/var/cache/okabena/rel5_eco2b.log``.
* Shift session: hold in shift -20.6 to +10.0 ps (61 cells). Func session:
  on entry +2.4 ps, hold -10.3 ps; setup +9.1 ps; hold +10.0 ps; 3 leaves
  split, 8 drivers moved; 870 cells new or resized. Second shift session:
  +8.3 to +10.0 ps. ECO route: 1,822 violations after its 0th iteration,
  0 at the end.
* Vt-swap ECO: func at SS +2.7 to +5.9 ps (2 swaps), 0 pins over the slew
  limit; hold in func at FF +0.8 ps (scan_en free); hold in shift at FF
  -7.4 to -4.2 ps (8 swaps), at SS +21.5 ps.
* Final stage and GDS of the second round in a clone of 184b602
  (``/work/t8``, ``build`` linked to ``/var/cache/okabena/build_t8`` with
  rel5's synthesis netlist and the second round's database):
  ``make -o build/eco2/okabena_flr_vt.odb build/final/okabena_flr.gds``.

Sign-off signoff_eco2 (second round's final database, 05:40 to 05:52 UTC)
-------------------------------------------------------------------------

* ``signoff run signoff/okabena_flr.toml -j 12 --only slack,electrical
  --out build/signoff_eco2`` in ``/work/t8``: SIGNOFF FAIL (partial run),
  electrical 13 of 13 (slew, capacitance and fanout met at every corner),
  slack 44 of 45.
* Setup +5.9 ps (worst of modes and corners); hold in func met at every
  corner; hold in shift at FF -4.2 ps on 3 endpoints,
  ``u_ring.u_status.held[103]`` QN to ``u_ring.u_status.req_unclaimed[31]``
  D (the flow's Vt-swap session read the same -4.2 ps).
* Not run on it: gatesim (its fault is in the RTL), clocks (the ring
  clock-leaf slew is not in the second round's reach), and every other
  check.
