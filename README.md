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

Routed layout of run route1 (`build/final/okabena_flr.def`, RTL commit
a59baa2): signal routing M2 to M7, payload array in the middle, tag SRAM
stacks west, host-request SRAMs south, PLL and its keep-out at the
southwest corner with no routing over the PLL. Clock tree:
`doc/okabena_flr_clock.png`; global-route usage: `doc/okabena_flr_congestion.png`;
placement: `doc/okabena_flr_place.png`.

**Status: not signed off.** The full-size design is routed with zero router
violations and streamed to GDS (run route1, RTL commit a59baa2). Its final
database was written again with names that netlist and SPEF share (run
final2, flow of this commit), and the whole `signoff run` ran on it (run
signoff2, `runs/signoff_final2.rst`). When this landed it had printed
every check but `routing`, `goals`, `levels` and `record` (the routing
tiles run one at a time), so there is no verdict and no
`runs/signoff.csv`. Function, logic equivalence, crossings, placement,
grid, macros, DRC, LVS, corners, sdc, constrained and exceptions pass;
parasitics and power pass but for their retired pending rows.
Setup (-777 ps at SS), hold (-103 ps at FF), slew and load, clock skew
and slew, static drop at the SRAM supply pins (VDD 5.21%, VSS 4.40%) and
`rtl` (register names after synthesis's memory reshaping) are open; every open item is in
`signoff/pending` and below. A timing ECO on the routed SPEF repairs setup
to -79.9 ps and hold to +10.0 ps in the flow's STA (runs eco1, eco2); its
route has not finished. The clock tree misses its insertion and skew
bounds.

## Targets and results

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Bench: qe_rx beats per 1000 cycles | >= 1000 | 1000 | ci (.ci/run on a clean clone), ce309c9 |
| Bench: pcie_tx beats per 1000 cycles | >= 1000 | 1000 | ci (.ci/run on a clean clone), ce309c9 |
| Completion write latency | <= 5 cycles | 4 | ci (.ci/run on a clean clone), ce309c9 |
| Isolation kill latency | <= 6 cycles | 4 | ci (.ci/run on a clean clone), ce309c9 |
| Scrub time under full load | <= 600 cycles | 260 (worst run), 87 (workload) | ci (.ci/run on a clean clone), ce309c9 |
| Slots lost by other functions | 0 | 0 | ci (.ci/run on a clean clone), ce309c9 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 / 20 | ci (.ci/run on a clean clone), ce309c9 |
| Coverage, lines and branches | >= 90% | 98.4% / 98.2% | ci (.ci/run on a clean clone), ce309c9 |
| Cells (planned 48,000; locked ceiling 96,000 x 1.5) | <= 144,000 | 107,307 (95,898 logic) | synth, a59baa2 |
| Floorplan utilization | 52% | 52.01% | floorplan, a59baa2 |
| Placed worst setup slack, SS, func | >= -50 ps | -20 ps (ideal clocks) | place, a59baa2 |
| Setup / hold after tree and repair, placement parasitics | >= 0 | -82.3 ps (SS) / -62.9 ps (FF) | repair, a59baa2 |
| Setup on first global route, SS | >= 0 | -676.0 ps, TNS -291.7 ns | groute1, a59baa2 |
| Global route overflow | 0 | 0 | groute1, a59baa2 |
| Detailed route violations | 0 | 0 (7,431 s, 14 threads) | route1, a59baa2 |
| Utilization, routed (cells, taps, macros; fillers out) | | 59.65% | route1, a59baa2 |
| Cells, routed (taps and fillers out) | planned 48,000 | 131,642 (96,349 logic, 2.01 x) | route1, a59baa2 |
| SLVT share of cells, routed | <= 28% | 8.73% | route1, a59baa2 |
| Clock insertion, PLL to flops and SRAMs, routed database, extracted SPEF | <= 350 ps | 430.7 (SS), 368.5 (TT), 335.9 (FF) | final2 (route1), a59baa2 |
| Clock skew, same set and parasitics | <= 80 ps | 138.3 (SS), 133.6 (TT), 133.1 (FF) | final2 (route1), a59baa2 |
| Export latency clk_out_w / clk_out_e, same parasitics | 150 +/- 20 ps at SS | 152.8 / 119.7 ps (clk_out_e misses) | final2 (route1), a59baa2 |
| Clock insertion / skew, best tree trial, placement parasitics, SS | <= 350 / 80 ps | 393.6 / 89.4 ps (trial t11, not in the flow) | cts_trials2, a59baa2 |
| VDDA / VSSA static drop (own script, PLL 2 mW) | <= 2% | 0.174% / 0.200% | final2 (route1), a59baa2 |
| Scan chain flush, final netlist (own check) | every chain | 16 of 16 chains, longest 1,417 | final2 (route1), a59baa2 |
| Timing ECO on the routed SPEF, flow STA (placement estimate on changed nets) | >= 0 | setup -79.9 ps (SS), hold +10.0 ps (FF); not routed | eco1, a59baa2 |
| Sign-off: function and logic (bench, coverage, mutants, gatesim, size, equiv, structure, crossings) | pass | pass | signoff2 (final2), a59baa2 |
| Sign-off: final netlist against the RTL (rtl) | pass | open: 6 outputs and 6,540 registers' next states differ; cause: register names after synthesis's memory reshaping (`runs/rtl_check_a59baa2.rst`) | signoff2 (final2), a59baa2 |
| Sign-off: placement, grid, macros, DRC, LVS, corners | pass | pass (DRC on the windows the command samples) | signoff2 (final2), a59baa2 |
| Sign-off: parasitics, power | complete | every net has parasitics; power 178 mW; each check failed only its item that its pending row, left from run signoff, now fails (rows retired in this commit) | signoff2 (final2), a59baa2 |
| Sign-off: static IR, VDD / VSS | <= 3% | 5.21% / 4.40% (at SRAM supply pins; standard cells within 2.45% on VDD) | signoff2 (final2), a59baa2 |
| Sign-off: setup, func, SS / TT / FF | >= 0 | -777 / -477 / -295 ps | signoff2 (final2), a59baa2 |
| Sign-off: hold, func and shift, SS / TT / FF | >= 0 | -89 / -98 / -103 ps | signoff2 (final2), a59baa2 |
| Sign-off: slew and load | within Liberty and SDC | 1,666 pins over slew at SS (worst 9.0 ns, tie nets), 11 over load | signoff2 (final2), a59baa2 |
| Sign-off: sdc, constrained, exceptions | pass | pass | signoff2 (final2), a59baa2 |
| Sign-off: clocks | pass | fail: port-register skew 64.7 ps at SS (bound 50), clock slew 326.6 ps at TT on 90 pins (bound 60) | signoff2 (final2), a59baa2 |
| Sign-off: routing, goals, levels, record | pass | not printed when this landed (run still on its routing tiles after 2 h 5 min) | signoff2 (final2), a59baa2 |

## RTL freeze

- RTL frozen at commit a59baa2 (`rtl/`, `design.json`); no RTL file changed
  since. After the freeze an RTL change needs a reason from a report, a
  review or a failing test.
- Outline by the 52% rule at the frozen RTL (floorplan log of run
  floorplan, a59baa2): standard-cell area 14,008.5 um2 (107,307 cells of
  the synthesized netlist), macro area 14,884.0 um2 (18 SRAMs and the PLL,
  LEF footprints), core 192.456 x 288.630 um (55,548.6 um2, 52.0%), die
  196.776 x 292.950 um (core plus 2.16 um on every side), core height
  1.5 x width.
- Reports that call for RTL changes after the freeze, not made in this
  pass: the clock-gate enable paths (worst setup endpoint after the tree,
  `_185091_/ENA`, -194.7 ps before repair) and the late gated branches of
  the `qe_rx` output buffer (`runs/route_a59baa2.rst`).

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
- Floorplan, pins, power grid, placement (worst setup slack -20 ps at SS,
  bound -50 ps), scan stitching and clock tree as scripts.
- Every stage to GDS as scripts: timing repair after the tree, global route
  (overflow 0), detailed route, fill, final database with SPEF, GDS
  (`doc/closure.rst`, `runs/route_a59baa2.rst`).
- RTL freeze at a59baa2, with its outline (above).
- Names with brackets (scan and port-buffer nets and cells) renamed before
  extraction (`flow/rename_brackets.tcl`): sign-off's parasitics and power
  checks now find every net (run signoff2).
- Own checks with their bad inputs: VDDA/VSSA drop (PLL at 50 mW, run on
  the final database); scan chain flush (cut chain) and clock report
  (delayed SRAM clock pin) by `make clock_checks_fail`, run on an earlier
  database, not on this one. The clock report now runs on the extracted
  SPEF (it crashed before the timing graph was built first).

Open (each also in `signoff/pending` where sign-off judges it):

- Setup and hold after routing (-777 ps at SS, -103 ps at FF), slew and
  load (two die-wide tie nets, long nets): the timing ECO
  (`flow/eco.tcl`, runs eco1 and eco2, `runs/eco1_a59baa2.rst`) repairs
  them to -79.9 ps and +10.0 ps in the flow's STA; its route
  (`flow/eco_route.tcl`) stopped twice on DRT-1231 and has not finished.
  The repaired database of run eco2 is in `build/eco2`.
- Clock tree: insertion and skew over their bounds, and `clk_out_e` out of
  its band, on the extracted SPEF (`doc/clocking.rst`,
  `runs/cts_trials_a59baa2.rst`, `runs/cts_trials2_a59baa2.rst`).
- VDD static drop 5.21% at the SRAM supply pins (standard cells within
  2.45%).
- Sign-off's `rtl` check: register names differ from the RTL where
  synthesis reshapes 15 unpacked arrays (`runs/rtl_check_a59baa2.rst`);
  module-level proofs of `iso`, `rx` and `fdec` find no functional
  difference; the synthesis fix is tested on three modules, not applied.
- Sign-off's `clocks` check: port-register skew 64.7 ps at SS (bound 50)
  and clock slew 326.6 ps at TT on 90 pins (bound 60), the same tree.
- The whole sign-off run's end: `routing`, `goals`, `levels`, `record`
  and the verdict had not printed after 2 h 5 min; `runs/signoff.csv` is
  not written.
- Hand-off views (LEF, Liberty at three corners) not written.

Weaknesses found and not fixed:

- The cell count is about twice the planned 48,000 at every `NUM_VF`
  (`runs/size.rst`): the 512-bit pipeline registers and the enable
  multiplexers of ASAP7 flops, which have no enable. The locked ceiling holds.
- A buffered completion can wait several hundred cycles while newer ones
  bypass the array; the specification allows any order and states no bound.
- Synthesis left two clock gates with their enable tied high; placement STA
  did not time their flops. The clock-tree stage removes them now
  (`runs/cts_a59baa2.rst`); the floorplan stage should.
- Synthesis leaves one `TIEHIx1` for 520 pins and one `TIELOx1` for 272
  across the die (9.0 ns of slew); only the ECO splits them
  (`repair_tie_fanout`); the floorplan stage should.
- One `iso_done` per event is kept with three 8-bit counts per function
  (about 9,500 cells); an event beyond 255 owed notices of one function is
  scrubbed but gets no notice of its own.
- The placement estimate (one RC for all signal layers) read -82.3 ps where
  the first global route read -676.0 ps and the extracted route -777.2 ps
  on the same design: placement-stage repair is blind to long nets that
  the router puts on M2 and M3.
- The worst setup path starts at one register (`u_dpath.u_cplbuf.array_group`)
  that selects the 512-bit read mux through 10 buffered branches; the ECO
  leaves -79.9 ps there.
- Hold repair on placement parasitics left -62.9 ps at FF after 16,129
  buffers, on scan links into late gated branches; the chains are stitched
  by place, not by clock arrival.
- The floorplan's SRAM grid left the stacked `fakeram7_64x28` VDD pins
  cut off; the routing stage patches it (`flow/supply_patch.tcl`), and
  those pins show the worst VDD drop.
- The first ECO counted Vt swaps as cell changes, so every `scan_en` leaf
  net behind a swapped buffer lost its wires; fixed in `flow/eco.tcl`
  (run eco2). The route of eco2 (8 threads) stopped again on DRT-1231, on
  a D pin (`u_dpath.u_rx.u_queue.slot[0][29]`), and was still retrying
  when this landed.
- `build/synth/inputs.sha` had been left by a killed synthesis trial, so
  make would have synthesized again; the stages of runs eco1, eco2 and
  final2 ran their rules' commands directly, and the stamp was written
  again from the unchanged inputs (`runs/eco1_a59baa2.rst`).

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
| `make route` | global route, detailed route, fill (`doc/closure.rst`); `ROUTE_DR_INPUT` selects the repair on global-route parasitics, not run whole |
| `make eco` | timing ECO on the routed database and its SPEF (`flow/eco.tcl`), then its route (`flow/eco_route.tcl`, every net routed again; `ECO_ROUTE_FULL=0` routes only the touched nets) |
| `make finish` | final database of the ECO, SPEF and GDS; `FINAL_SOURCE_ODB=build/route/okabena_flr.odb` takes the route without the ECO |
| `make views views-check` | hand-off views (abstract LEF, Liberty at SS, TT and FF, copies of GDS, netlist, SPEF, SDC) and the own check of their pins and arcs |
| `make signoff` | every stage to GDS, then `signoff run` whole |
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
