Run r3: every stage again from RTL 3990c25 (trial), 2026-12-21
==============================================================

The first run of the flow changes made after final3: memories mapped
before synthesis (``flow/synth.tcl``), tie cells per load at placement
(``flow/place.tcl``), the folded clock tree (``flow/cts.tcl``), the power
grid with M8/M9 at 2.0 um and the SRAM macro grids (``flow/pdn.tcl``), and
the read-mux select copies of commit 3990c25 (``rtl/cplbuf.sv``). Folder
``/var/cache/okabena/build`` (then ``build/``); 15 cores, 47 GB.

Why it is a trial
-----------------

* During the run, bench work on the mutant survivors found a functional
  bug in this RTL: a completion bypassed in the cycle that frees a frozen
  drain head leaves ``qe_rx`` twice (fixed in commit 655d093; the bench's
  ``kill_stall`` run fails on 3990c25 at edge 4975).
* Run r4 (``runs/runs.rst``) takes every stage again from the fixed RTL.
  r3 goes on through detailed routing as a trial of the new flow; no
  sign-off result is taken from it.

Stages and figures
------------------

* Synthesis (``make``, 13:11 to 13:16 UTC, 5 min): 107,863 cells, 95,831
  logic (2.00 x the planned 48,000; 12,030 buffers, 2 ties), SLVT 8.2%.
  The 16 select copies are flops of their own with RTL names
  (``u_dpath.u_cplbuf.array_group[0..7]``, ``from_array[0..7]``).
* Floorplan (27 s): standard-cell area 14,045.6 um2, macros 14,884.0 um2,
  core 192.564 x 288.900 um, die 196.884 x 293.220 um, 52.00%.
* Placement (18 min, 4 threads): 520 TIEHIx1 and 338 TIELOx1, one per load;
  1,380 input and 1,398 output buffers; repair_timing from -713.1 ps to
  -44.8 ps (2,033 cells resized, 68 buffers, 11 gates cloned); after
  legalization -42 ps, TNS -0.127 ns (``place.rpt``, ideal clocks); worst
  endpoints ``u_dpath.u_cplbuf.merge_function[2,3,5]`` from
  ``u_dpath.u_tagtab.ready[2][49]``. Utilization 53.64%, 121,918 cells,
  SLVT 8.15%. Global-route estimate at 0 adjustment: 295 overflow (M4 94,
  M6 201), in gcells over the tag SRAM stack (x 20 to 33 um, y 224 to
  247 um).
* Scan (2 min): 16 chains, core 19,834 flops in 14 chains, ring 1,424 in 2;
  longest 1,417; 12 flops kept out (synchronizer stages).
* Clock tree (23 min): 14 gates made ICGx2_ASAP7_75t_SL, strips NE1 603,
  NE2 397, MID 461, NE3 674 registers, 10 strip delay buffers;
  ``clk_out_w`` 6 x BUFx6f 147.3 ps, ``clk_out_e`` 2 x BUFx6f 168.6 ps
  (placement estimate). Clock report at SS on placement parasitics: insertion
  388.0 ps (bound 350), skew 86.0 ps (bound 80), SRAM pins 325.2 to 364.5 ps,
  exports 150.7 / 168.6 ps: CLOCK FAIL.
* Repair (``flow/repair.tcl``, 8 threads, 5,505 s): repair_design -114.3 ps;
  setup repair 4,417 s to -24.6 ps (1,732 cells resized, 1,117 by Vt, 55
  buffers); hold repair 910 s, 13,006 endpoints, 14,547 hold buffers,
  RSZ-0064, -54.9 ps left at FF; legalized: setup -76.2 ps (TNS -0.9 ns),
  hold -54.9 ps.
* First global route (``flow/groute.tcl``, 14 threads, 708 s for the
  route): 17 extra iterations, overflow 0; usage M2 40.40%, M3 53.81%,
  M4 31.13%, M5 32.02%, M6 24.17%, M7 10.27%; wire length 1,577,911 um;
  setup -400.0 ps, TNS -83.48 ns at SS on the guides (a59baa2: -676.0 ps,
  -291.7 ns).
* Detailed route of the first global route: 10 threads, started 15:40
  UTC; the make rule would have synthesized again (its stamp follows the
  RTL, changed by 655d093), so ``flow/droute.tcl`` ran by its rule's
  command with the rule's settings and ``ROUTE_THREADS=10``. Pin access
  complete after about 20 min; stopped at 16:30 UTC at 80% of iteration 0
  (26,454 violations, 21.3 GB), so that run r4's clock tree and repair
  get the cores: beside it r4's placement reached its last step after
  2,986 s, r3's alone after 957 s.
* A make rule in this folder started synthesis again once 655d093 had
  changed the RTL, and was stopped within a minute; it had removed
  ``build/synth/orfs``'s results and rewritten ``build/synth/inputs.sha``.
  ``build/synth/okabena_flr.v`` and every later stage's output are r3's.
* Repair on the first global route's parasitics (``flow/grt_repair.tcl``,
  4 threads, by its rule's command, from 15:44 UTC): repair_design 424 s,
  -400.0 to -174.8 ps, TNS -29.65 ns, hold -79.5 ps. Its setup repair
  (1,721 endpoints) printed no progress line after iteration 0 in 2 h 15 min
  beside r4's repair and was stopped at 18:09 UTC to give r4's first
  global route the cores; no database was written.

Worst paths on the first global route (probe)
---------------------------------------------

* ``report_checks`` on ``build/groute1/okabena_flr_grt.odb`` with
  ``estimate_parasitics -global_routing`` at SS (one-thread probe session).
* Worst endpoint ``u_dpath.u_cplbuf.merge_completion`` (-400.0 ps) from
  ``u_dpath.u_cplbuf.g_queue[0].u_queue.read_pointer[1]``: an AOI21x1_R
  into 30.9 fF (496 ps slew, 180 ps) and an OAI21x1_SL into 15.9 fF
  (240 ps slew): weak cells on wires that the placement estimate made
  short. Next endpoints: a clock-gate enable ``_186161_/ENA`` (-364.0 ps)
  and ``u_dpath.u_cplbuf.bank_function[*]`` (-353 ps).
* The read-mux select copies are not among the worst paths.
* Clock path of the launch flop on the guides' parasitics: mux 36.2 ps,
  trunk BUFx24 32.1 ps, then eight BUFx16f levels; the first,
  ``clkbuf_regs_1_``, takes 76.1 ps behind a long input wire, the others
  23 to 48 ps; 377.0 ps at the flop's CLK pin.
