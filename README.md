# Okabena-FLR

Okabena-FLR (`okabena_flr`) is the SR-IOV function isolation unit of the host
side of a 400 Gb/s SmartNIC, with its core PLL. It sits between the PCIe Gen5
x16 controller (west) and the queue engines (east), moves one 64-byte beat per
cycle each way at 1.0 GHz, decodes host requests to 4 PFs and `NUM_VF` VFs,
tracks 512 outstanding device reads and 64 pending host reads, and isolates a
function on an FLR or error event: it freezes the function, scrubs its tags,
buffer lines and host reads, answers its host reads with UR completions, and
releases it after the engines acknowledge. The block is implemented flat in
ASAP7 with 8 x `fakeram_256x128`, 8 x `fakeregfile_64x64`,
2 x `fakeram7_64x28` and the PLL black box `flr_pll`.

![Routed layout](doc/okabena_flr_routed.png)

Routed layout of run final3 (run eco3's ECO routed again whole, RTL commit
a59baa2, `runs/eco3_a59baa2.rst`): signal routing M2 to M7, payload array
in the middle, tag SRAM stacks west, host-request SRAMs south, PLL and its
keep-out at the southwest corner with no routing over the PLL. Clock tree:
`doc/okabena_flr_clock.png` (final3); global-route usage:
`doc/okabena_flr_congestion.png`; placement: `doc/okabena_flr_place.png`.

**Status: not signed off.** No whole `signoff run` has reached its
verdict, and `runs/signoff.csv` is not written.

- Final3 (RTL a59baa2): routed with 0 router violations, GDS streamed.
  The whole sign-off run on it (run signoff4) was stopped with the machine's jobs
  after `corners`. Printed: setup -165.6 ps at SS (TT and FF pass), hold
  -39 ps at FF in `func` and -49 ps at SS in `shift`, slew on 386 pins at
  SS; `capacitance`, function, logic, placement, grid, DRC, power,
  parasitics and corners pass (`runs/signoff_final3.rst`).
- The machine was then replaced: `build/` (not committed) came back
  empty, and final3's database, GDS and sign-off logs are gone.
  Every figure of final3 below is from its records under `runs/`.
- Run r3 (RTL 3990c25: the read-mux selects copied per slice) took every
  stage again with the flow changes that final3 did not have: memories
  mapped before synthesis (`rtl` names), tie cells per load at placement,
  the folded clock tree (`flow/cts.tcl`), the new power grid
  (`flow/pdn.tcl`). It is a trial: the RTL it ran has a bug fixed in
  655d093 (below). Record: `runs/r3_3990c25.rst`.
- Bug found by bench work on the mutant survivors, fixed in 655d093: a
  completion bypassed in the cycle that frees a frozen drain head left
  `qe_rx` twice (the tag table registers one clear a cycle). The bench's
  `kill_stall` run now checks it and fails on 3990c25.
- Run r4 takes every stage from RTL 655d093: at this commit it has reached
  the first global route (overflow 0, setup -430.8 ps at SS); its stages
  are in "Runs of this commit" below.
- Open: setup and hold after routing, slew, clock insertion and skew,
  `clk_out_e` latency, port-register skew and clock slew (`clocks`),
  static IR at the SRAM supply pins, sign-off's `rtl`, the hand-off views'
  core-interface arcs. Each is in `signoff/pending` and below.

## Runs of this commit

Run r4: every stage from RTL 655d093 with the flow of this commit, in
`build/` (not committed; `make` rebuilds it); record `runs/r4_655d093.rst`.

| Stage | Figures | Wall time |
|---|---|---|
| Synthesis | 108,056 cells, 96,023 logic (2.00 x 48,000), 12,031 buffers, 2 ties, SLVT 7.4% | 9 min |
| Floorplan | standard cells 14,046.3 um2, macros 14,884.0 um2, core 192.564 x 288.900 um, die 196.884 x 293.220 um, 52.00% | 1 min |
| Placement | setup -62 ps, TNS -0.232 ns at SS (ideal clocks; bound -50 ps: miss, worst `u_dpath.u_fdec.high[2][52]`); 53.65%; 122,133 cells; SLVT 7.89%; 520 + 338 tie cells | 50 min (beside run r3's detailed route) |
| Scan | 16 chains, longest 1,417, 12 synchronizer flops kept out | 3 min |
| Clock tree | insertion 370.5 ps (bound 350: miss), skew 63.2 ps (bound 80), SRAM pins 319.5 to 368.0 ps, exports 150.7 / 168.6 ps at SS on placement parasitics; 14 gates ICGx2 SLVT; strips NE1 695, MID 467, NE2 448, NE3 579 registers | 19 min |
| Repair (placement parasitics) | repair_design -146.4 ps; setup repair to -49.9 ps (2,325 resized, 1,644 by Vt, 119 buffers); hold repair: 12,132 endpoints, 13,803 buffers, RSZ-0064; legalized: setup -64.8 ps, TNS -18.3 ns, hold -58.4 ps at FF; utilization 59.34%, 138,045 cells (96,516 logic, 2.01 x), SLVT 8.87% | 78 min |
| First global route | overflow 0 (15 extra iterations; usage M2 39.43%, M3 52.73%, M4 29.48%, M5 30.16%, M6 24.48%, M7 9.74%); setup -430.8 ps, TNS -71.48 ns at SS on the guides | 7 min |
| Repair on global-route parasitics | repair_design -430.8 to -295.3 ps (525 buffers, 158 resized); setup repair skipped (`GRT_REPAIR_SETUP=0`); hold at FF -115.4 to +5.0 ps (3,374 buffers) | 29 min |
| Second global route | overflow 0 (19 extra iterations); setup -460.2 ps, TNS -71.24 ns at SS on the new guides (worst `u_dpath.u_cplbuf.stage_data[131]`: BUFx2 stages on 46 to 62 fF) | 14 min |
| Detailed route, final, sign-off | running | |

Run r3 (RTL 3990c25, trial, `runs/r3_3990c25.rst`): placement -42 ps;
clock tree 388.0 ps insertion and 86.0 ps skew at SS on placement
parasitics (bounds 350 and 80); repair -76.2 ps setup and -54.9 ps hold;
first global route overflow 0, setup -400.0 ps, TNS -83.48 ns at SS (RTL
a59baa2: -676.0 ps, -291.7 ns); detailed route stopped in its first
iteration to give r4 the cores.


## Targets and results

Figures of final3 and of runs before it are from RTL a59baa2; the run
names are those of `runs/runs.rst`.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Bench: qe_rx beats per 1000 cycles | >= 1000 | 1000 | ci4, 655d093 |
| Bench: pcie_tx beats per 1000 cycles | >= 1000 | 1000 | ci4, 655d093 |
| Completion write latency | <= 5 cycles | 4 | ci4, 655d093 |
| Isolation kill latency | <= 6 cycles | 4 | ci4, 655d093 |
| Scrub time under full load | <= 600 cycles | 87 (workload), 260 (worst run) | ci4, 655d093 |
| Slots lost by other functions | 0 | 0 | ci4, 655d093 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | ci4, 655d093 |
| Coverage, lines and branches | >= 90% | 98.4% / 98.2% | ci4, 655d093 |
| Cells at synthesis (planned 48,000; locked ceiling 96,000 x 1.5) | <= 144,000 | 108,056 (96,023 logic, 2.00 x) | r4 synthesis, 655d093 |
| Floorplan utilization | 52% | 52.00% | r4 floorplan, 655d093 |
| Placed worst setup slack, SS, func (ideal clocks) | >= -50 ps | -62 ps (miss; r3: -42 ps) | r4 placement, 655d093 |
| Global route overflow | 0 | 0 | r4 first global route, 655d093; eco3 (final3), a59baa2 |
| Setup on the first global route, SS | >= 0 before detailed route | -430.8 ps, TNS -71.48 ns | r4 first global route, 655d093 |
| Detailed route violations | 0 | 0 | eco3 (final3), a59baa2 |
| Utilization, routed (cells, taps, macros; fillers out) | | 61.03% | final3, a59baa2 |
| Cells, routed (taps and fillers out) | planned 48,000 | 146,897 std cells (96,349 logic, 2.01 x) | final3, a59baa2 |
| SLVT share of cells, routed | <= 28% | 8.72% | final3, a59baa2 |
| Clock insertion, PLL to flops and SRAMs, extracted SPEF | <= 350 ps | 409.3 (SS), 339.7 (TT), 306.8 (FF) | final3, a59baa2 |
| Clock skew, same set and parasitics | <= 80 ps | 117.4 (SS), 104.8 (TT), 101.6 (FF) | final3, a59baa2 |
| Export latency clk_out_w / clk_out_e, SS | 150 +/- 20 ps | 151.1 / 117.0 ps (clk_out_e misses) | final3, a59baa2 |
| Clock insertion / skew, folded tree, placement parasitics, SS | <= 350 / 80 ps | 393.6 / 89.4 ps | cts_fold, a59baa2 |
| VDDA / VSSA static drop (own script, PLL 2 mW) | <= 2% | 0.174% / 0.200% | final3 (own script), a59baa2 |
| Scan chain flush, final netlist (own check) | every chain | 16 of 16 chains, longest 1,417 | final3, a59baa2 |
| Sign-off: function and logic (bench, coverage, mutants, gatesim, size, equiv, structure, crossings) | pass | pass | signoff4 (final3), a59baa2 |
| Sign-off: placement, grid, DRC, power, parasitics, corners | pass | pass | signoff4 (final3), a59baa2 |
| Sign-off: macros, LVS, sdc, constrained, exceptions | pass | pass | signoff2 (final2), a59baa2 |
| Sign-off: setup, func, SS / TT / FF | >= 0 | -165.6 ps (800 endpoints) / pass / pass | signoff4 (final3), a59baa2 |
| Sign-off: hold, func, SS / TT / FF | >= 0 | pass / -7 ps / -39 ps | signoff4 (final3), a59baa2 |
| Sign-off: hold, shift, SS / TT / FF | >= 0 | -49 / -28 / -39 ps | signoff4 (final3), a59baa2 |
| Sign-off: slew, SS / TT / FF | within Liberty and SDC | 386 / 25 / 7 pins over (worst 0.72 ns) | signoff4 (final3), a59baa2 |
| Sign-off: capacitance | within Liberty and SDC | pass | signoff4 (final3), a59baa2 |
| Sign-off: static IR, VDD / VSS | <= 3% | 5.21% / 4.40% (SRAM supply pins; cells within 2.45% on VDD) | signoff2 (final2), a59baa2 |
| Own IR estimate, new grid (`scripts/ir_estimate.tcl`), VDD / VSS | <= 3% | 2.39% / 1.93% (final2's cells and power on the new grid) | ir_grid, a59baa2 |
| Sign-off: clocks | pass | fail: port-register skew 64.7 ps at SS (bound 50), clock slew 326.6 ps at TT (bound 60) | signoff2 (final2), a59baa2 |
| Sign-off: rtl | pass | fail: register names after synthesis's memory reshaping (`runs/rtl_check_a59baa2.rst`) | signoff2 (final2), a59baa2 |
| Sign-off: routing, goals, levels, record, verdict | pass | not printed in any run (signoff2, signoff3, signoff4 stopped first) | |

## RTL freeze

- RTL frozen at commit a59baa2 (`rtl/`, `design.json`).
- Outline by the 52% rule at the frozen RTL (floorplan log of run
  floorplan, a59baa2): standard-cell area 14,008.5 um2 (107,307 cells of
  the synthesized netlist), macro area 14,884.0 um2 (18 SRAMs and the PLL,
  LEF footprints), core 192.456 x 288.630 um (55,548.6 um2, 52.0%), die
  196.776 x 292.950 um (core plus 2.16 um on every side), core height
  1.5 x width.
- Changes after the freeze, each with the report or test that calls for it:

  - 3990c25: `from_array` and `array_group` in `rtl/cplbuf.sv` copied per
    64-bit slice of the qe_rx merge mux (8 + 8 flops). Reason: the worst
    setup path at SS of run signoff4 starts at `array_group`
    (`runs/signoff_final3.rst`), as did that of groute1
    (`runs/route_a59baa2.rst`).
  - 655d093: no bypass in a cycle that frees a frozen drain head
    (`bypass_now` waits on `frozen_now`). Reason: the bench's
    frozen-drain-bypass rounds (`+test=kill_stall`) fail on 3990c25, a
    completion leaving `qe_rx` twice.

- Outline at 655d093 (`outline.rpt` of run r4's floorplan, synthesis with
  memories mapped first): standard-cell area 14,046.3 um2 (108,056 cells),
  macro area 14,884.0 um2, core 192.564 x 288.900 um (55,632 um2, 52.0%),
  die 196.884 x 293.220 um, core height 1.5 x width.

## What is closed and what is open

Closed:

- Specification `doc/interface.rst`, plan `doc/plan.rst`, review table
  `doc/design_review.rst` (DR-1 to DR-11, SR-1 to SR-6), integration notes.
- RTL of every unit at full size, `NUM_VF` = 32 (`runs/size.rst`).
- Self-checking bench with a reference model, 12 runs, all passing; the six
  figures inside their bounds; coverage and mutants passing in sign-off.
- Protocol models (`make model`, `make model-selftest`), outside CI.
- Constraints for `func` and `shift`; `signoff --early` passes on the placed
  database in both modes.
- Every stage to GDS as scripts (`doc/closure.rst`): floorplan, placement
  with tie cells per load, scan, clock tree, repair, global route, repair
  on global-route parasitics, detailed route, fill, timing ECO on the
  extracted SPEF and its route, final database with SPEF, GDS; hand-off
  views (`make views`).
- A GDS of the full-size design (final3, eco3); lost with the machine and
  rebuilt by `make finish`.
- RTL freeze at a59baa2, with its outline; two changes after it, each
  with its reason (above).
- A completion could leave `qe_rx` twice (a bypass in the cycle that frees
  a frozen drain head): fixed in 655d093, checked by `+test=kill_stall`.
- Bench checks added for two mutant survivors: `STATUS.BUSY` read after
  `COMMIT` (`+test=config`) and a scrub that frees a queued frozen read's
  tag (`+test=stale_tag`); mutants 29 of 30 and 20 of 20 (ci4).
- Own checks with their bad inputs: VDDA/VSSA drop (PLL at 50 mW); scan
  chain flush (cut chain) and clock report (delayed SRAM clock pin) by
  `make clock_checks_fail`; hand-off view check (`make views-check`).

Open (each also in `signoff/pending` where sign-off judges it):

- Setup -165.6 ps at SS and hold -39 to -49 ps after routing, slew on 386
  pins (final3, signoff4).
- Clock tree: insertion 409.3 ps and skew 117.4 ps at SS against 350 and
  80, `clk_out_e` 117.0 ps against 150 +/- 20 (final3); sign-off's
  `clocks` (port-register skew, clock slew at TT, final2). The folded tree
  (r4: 370.5 / 63.2 ps on placement parasitics) has not been routed yet.
- VDD / VSS static drop 5.21% / 4.40% at the SRAM supply pins (final2);
  the new grid (own estimate 2.39% / 1.93%) has not been routed yet.
- Sign-off's `rtl` (register names); the synthesis fix has not reached a
  final netlist yet.
- Hand-off views: 1,350 of 1,404 clocked inputs and 1,363 of 1,418
  outputs have no arc, since `core_clk` starts at `u_pll/CLKOUT`
  (`runs/handoff_views.rst`; pending row `views`).
- The whole sign-off run's end (`routing`, `goals`, `levels`, `record`,
  verdict) and `runs/signoff.csv`.

Next work, in order:

- Run r4 on: repair on the first global route's parasitics, second global
  route, detailed route, final database and GDS (`make finish`), then
  `signoff run signoff/okabena_flr.toml --record` whole and
  `make own-checks`; pending rows to the new figures.
- The timing ECO on r4's extracted SPEF where setup or hold still miss.
- Clock insertion (r4: 370.5 ps at placement, bound 350): fewer register
  tree levels below the trunk; leaf nets and strip balance judged on
  global-route parasitics (one r4 leaf: 60 ps and 181.7 ps slew on the
  guides); `clk_out_e` checked again on extracted parasitics.
- Hand-off views: arcs for the core interface.

Weaknesses found and not fixed:

- The cell count is about twice the planned 48,000 at every `NUM_VF`
  (`runs/size.rst`): the 512-bit pipeline registers and the enable
  multiplexers of ASAP7 flops, which have no enable. The locked ceiling holds.
- A buffered completion can wait several hundred cycles while newer ones
  bypass the array; the specification allows any order and states no bound.
- Synthesis left two clock gates with their enable tied high; the
  clock-tree stage removes them (`runs/cts_a59baa2.rst`).
- One `iso_done` per event is kept with three 8-bit counts per function
  (about 9,500 cells); an event beyond 255 owed notices of one function is
  scrubbed but gets no notice of its own.
- The placement estimate (one RC for all signal layers) read -82.3 ps where
  the first global route read -676.0 ps and the extracted route -777.2 ps
  on the same design (a59baa2): placement-stage repair is blind to long
  nets that the router puts on M2 and M3.
- Hold repair on placement parasitics left -62.9 ps at FF after 16,129
  buffers (a59baa2), on scan links into late gated branches; the chains
  are stitched by place, not by clock arrival.
- The flow's STA and sign-off disagree after the ECO: the clock report read
  -65.4 ps on its own 1 ns clock where sign-off read -165.6 ps with the
  SDC's 30 ps uncertainty and derates (final3).
- Hold at FF on the `fakeregfile_64x64` read addresses (`raddr_in`, 276
  endpoints in final3): the register files have a typical view only.
- One mutant survives (ci4): `rtl/cplbuf.sv:177`, `!head_ready[g]`
  inverted in the drain queue's pop. It changes the order and the wait of
  buffered completions on `qe_rx` (traced beat sequences differ), which
  the specification leaves free ("completions leave in any order", no
  bound on the wait); reasoned from the code and scratch simulations, not
  proved.
- The new grid's M6 straps over the tag SRAM stack leave M6, the only
  horizontal layer there, short of tracks: the placement-stage route
  estimate had 295 overflow in those gcells, and run r3's first global
  route needed 17 extra iterations to reach 0.
- Setup repair after the tree took 4,417 s in run r3 (1,832 s on a59baa2),
  and its hold repair added 14,547 buffers.
- A whole sign-off run takes over 2 h 10 min at `-j 12`; three runs were
  stopped before their verdict.

## Building and testing

Tools: OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus, KLayout,
ORFS in `$FLOW_HOME` with the asap7 platform, and the machine's `signoff`
command, which is the project's sign-off. `make model` also needs Debian's
`rumur`, which its target installs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and global placement, `signoff run --early` on that database, floorplan and scan-setting check and its self-test |
| `make bench` | the 12 bench runs in Verilator, outside sign-off |
| `make synth` | ORFS synthesis at WC into `build/synth` |
| `make floorplan place` | the project's floorplan and placement stages |
| `make scan cts repair` | scan chains, clock tree, timing repair after the tree |
| `make route` | global route, repair on its parasitics, second global route, detailed route, fill (`doc/closure.rst`); `ROUTE_DR_INPUT=build/groute1/okabena_flr_grt.odb` routes the first global route as route1 did |
| `make eco` | timing ECO on the routed database and its SPEF (`flow/eco.tcl`), then its route (`flow/eco_route.tcl`, every net routed again; `ECO_ROUTE_FULL=0` routes only the touched nets) |
| `make finish` | final database of the ECO, SPEF and GDS; `FINAL_SOURCE_ODB=build/route/okabena_flr.odb` takes the route without the ECO |
| `make views views-check` | hand-off views (abstract LEF, Liberty at SS, TT and FF, copies of GDS, netlist, SPEF, SDC) and the own check of their pins and arcs |
| `make signoff` | every stage to GDS, then `signoff run` whole, then `make own-checks` |
| `make own-checks` | the project's own checks on `build/final`: clock report, scan flush, VDDA/VSSA drop, layout figures, hand-off views and their check |
| `make clock_report CLOCK_REPORT_ODB=... CLOCK_REPORT_SPEF=...` | insertion, skew and export latency at SS, TT and FF |
| `make scan_flush SCAN_FLUSH_NETLIST=...` | every scan chain shifted and compared on a netlist |
| `make analog-ir analog-ir-selftest` | VDDA and VSSA drop against 2%, and its bad input |
| `make layout-figures` | utilization, cell count and SLVT share of the final database |
| `make pictures` | routed layout, clock tree and congestion pictures |
| `make model model-selftest` | the protocol models and their bad variants |

`build/` holds every stage's database and report; a stage reruns when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macro stubs |
| `models/` | behavioural models of the PLL and the two SRAMs whose kit models do not serve |
| `tb/` | bench and reference model |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | synthesis settings and every later stage's Tcl |
| `scripts/` | own checks: cell count, floorplan check, clock report, scan flush, VDDA/VSSA drop, IR estimate, hand-off views and their check, PLL view generator |
| `views/` | PLL LEF and Liberty (generated by `scripts/flr_pll_views.tcl`) |
| `signoff/` | locked limits, sign-off configuration, bump map, pending list |
| `model/` | Murphi models of the tag and scrub protocol |
| `doc/` | specification, plan, review table, unit notes |
| `runs/` | run table and records |
| `tests/` | bench script and own test inputs |
