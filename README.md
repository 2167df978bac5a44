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

![Routed layout](doc/okabena_flr_routed_rel7.png)

Routed layout of run rel7 (`doc/okabena_flr_routed_rel7.png`, drawn by
`make -f flow/pictures.mk pictures-routed` on rel7's final DEF): signal
routing M2 to M7, payload array in the middle, tag SRAM stack west,
host-request SRAMs south, PLL and its keep-out at the southwest corner
with no routing over the PLL. Earlier pictures: run rel6
(`doc/okabena_flr_routed_rel6.png`, the layout that rel7 patches), rel5
(`doc/okabena_flr_routed_rel5.png`), rel1 and rel2
(`doc/okabena_flr_routed.png`, RTL 87411f5), clock tree
`doc/okabena_flr_clock.png` (rel1), global-route usage
`doc/okabena_flr_congestion.png` (rel1), placement
`doc/okabena_flr_place.png` (run r7).

**Status of this commit: RTL, constraints and layout signed off (run
rel7, SIGNOFF PASS); bench changed after that sign-off.** The bench of
this commit adds reset-value reads to `+test=resets` (issue 35, below);
sign-off's `bench`, `coverage` and `mutants` pass with it (run so_i35);
sign-off's `gatesim` has not run it on rel7's final netlist (rel7's build
folder is not on this machine, and rel7 is not one `make` from an empty
folder). Run rel7 is the
layout of this commit's RTL (4a15474) and constraints: run rel6's stages
(rel5's stages, synthesis of d9e22c2 to the first ECO round, flow of
c6a5830; rel5's second ECO round; rel6's third ECO round with the PLL
divider patch `flow/eco_patch.tcl`) and a fourth ECO round that patches
the `rst_n` path of the PLL control flops into the routed database
(`flow/eco_patch_reset.tcl`, flow of c8bba72) and repairs timing again
(`runs/rel7_c8bba72.rst`).

- Whole sign-off run signoff_rel7 (`signoff run signoff/okabena_flr.toml
  -j 8 --record` at ada6d46, 13:33 to 14:53 UTC): SIGNOFF PASS, 29
  passed; not applicable: frozen, antenna, levels, faults, record; items
  `runs/signoff_rel7/items.txt`; record `runs/signoff.csv` of this commit
  (rel7's figures).
- Release run release_rel7 (`signoff run signoff/okabena_flr.toml
  --release -j 8`, 14:54 to 16:11 UTC, same build, at ff90274): SIGNOFF
  PASS, 30 passed, `record` 21 of 21 against `runs/signoff.csv`; items
  `runs/signoff_rel7/items_release.txt`.
- Setup in func +9.0 / +131.1 / +191.3 ps at SS / TT / FF; hold in func
  +25.7 / +15.5 / +8.7 ps, in shift +25.7 / +15.5 / +5.7 ps; clock-pin
  slew 37.4 ps at TT; slew 0 pins over (worst 313.6 ps against 320 at
  SS); IR VDD 2.23%, VSS 1.86%, VDDA 0.19%, VSSA 0.21%; power 183.6 mW;
  drc 3 of 3, lvs 7 of 7, routing 0 violations, 0 opens, 0 shorts.
- Sign-off's `files.synth` is the synthesis of 4a15474 (`make synth`,
  101,299 cells); `equiv` (final netlist against it), `rtl` (against the
  RTL) and `gatesim` (the bench on the final netlist) prove both patches.
- Own checks on the same final database (`make own-checks`, beside the
  sign-off run, 13:33 to 13:54 UTC): 6 of 6 (clock report, scan flush,
  VDDA/VSSA drop, layout figures, hand-off views and their check,
  four-state run).
- Rebuild: rel7 is not one `make` from an empty folder. Its stages come
  from runs rel5 and rel6 (`runs/rel5_d9e22c2.rst`,
  `runs/rel6_1beb106.rst`); at this commit `make synth`, then `make -o
  build/eco3/okabena_flr_vt.odb -o build/eco3/okabena_flr.spef` for
  `build/eco4/okabena_flr_vt.odb`, the final stage, `signoff run` and
  `make own-checks OWN_CHECK_KEEP=...` (commands in the record). A `make
  signoff` from an empty folder at this commit synthesizes the mended RTL
  and runs all four ECO rounds, both patches meant to write their
  database unchanged there (tested on 4a15474's synthesized database, not
  on a laid-out one); its stages to the repair after the tree were run on
  4a15474's RTL (`runs/rel7_c8bba72.rst`); no whole run was made.

Work of issue 35 (bench only; RTL, constraints and layout unchanged):

- Fault `rtl/ring_regs.sv:146`, CTRL stride reset value 12 -> 13: no test
  read a staged register after a reset before writing it, and every CTRL
  write sets the stride, so the reset value showed at no port in any test.
- Test: `reset_value_reads()` in `+test=resets` (`tb/okabena_flr_tb.sv`)
  reads `CPL_TIMEOUT`, `PLL_CTRL`, `ERR_MASK[0..7]`, `ERR_CLEAR[0..7]` and
  `BASE_LO`, `BASE_HI`, `CTRL`, `RID`, `VF_RID` of PFs 0 to 3 (38 reads)
  after the mid-traffic `rst_n`, before any write, and compares each with
  the Reset column of `doc/interface.rst` (Register map). Before the reset,
  `standard_config` wrote CTRL strides 20, 16, 24 and 12.
- With the fault: the bench of 5fd380c passes 12 of 12; this bench fails
  `+test=resets,pll_rst_n` at 3704 ns on the read of 0x108 (0000000d,
  expected 0000000c). Faults in three other reset values
  (`CPL_TIMEOUT` 16 -> 17, `ERR_MASK` 0 -> 1, `RID` 0 -> 1) fail the same
  run. Without a fault: 12 of 12 pass; `+test=resets,pll_rst_n` passes at
  seeds 1 to 60 (`runs/issue35_excerpts/reset_value_reads.txt`).
- so_i35 (`signoff run --only lock,design,bench,coverage,mutants` at
  fdca56a): 5 passed; bench 17 of 17; lines 99.47% (1,489 of 1,497),
  branches 99.19% (490 of 494); mutants 30 of 30 (2 proved equivalent),
  control 19 of 20 (survivor 94, Weaknesses). Same figures as signoff_rel7.
- Not run: sign-off's `gatesim` with this bench (the bench on rel7's final
  netlist) and a whole sign-off run at this commit; rel7's build folder is
  not on this machine.

Work of issues 30 and 31 (RTL 4a15474; laid out and signed off as run rel7):

- Issue 31: `doc/interface.rst` (Release) states the rule for events at
  the release once; `doc/datapath.rst` gives the `cpl_order` row at the
  bench of d07853d (worst wait 174 cycles, 814 completions delivered after
  a wait).
- Issue 30 item 1: mended in 8ada353 (the divider loads only while the
  synchronized reset and `RST` read 1; test `pll_ctrl` round 2, row 10
  below). Item 3: `signoff/pending` lists each miss of main's latest
  sign-off run; signoff_rel6 and signoff_rel7 have none, so it is empty.
  Item 2:

| Item | Mend | Test |
|---|---|---|
| 30.2 | `rst_n` reaches `u_pll/RST` and `FBDIV` only at `ref_clk` edges: no asynchronous clear or preset on the PLL control flops; the ref_clk reset synchronizer's output retimed by one flop (`ref_reset_retimed`); a PLL locked at divider 10 and out of reset keeps running, any other is reset (`RST` 1, then `FBDIV` 10, then `RST` 0 after the reset); lock into `ref_clk` through `u_lock_ref` (`rtl/clkrst.sv`, 4a15474); scan chains keep those flops out (`SCAN_EXCLUDE`, `flow/scan.tcl`) | `pll_rst_n` rounds A to D inside `+test=resets,pll_rst_n`: A (`rst_n` with the PLL held in reset), B (divider 12), C (a 2 ns `rst_n` pulse at divider 12) fail on 3397f36's `clkrst` ("RST 1 -> 0 ... not at a REFCLK edge", "FBDIV 12 -> 10 ... not at a REFCLK edge"); D (PLL at 10: the core clock keeps running) passes on both (`runs/rel7_excerpts/bench_fail_before.txt`) |

Work of issues 24 to 26 (RTL, constraints and bench differ from release
1.0's build rel2; laid out and signed off as run rel6, and within run rel7):

- Issue 26: specification corrections in `doc/interface.rst`,
  `doc/datapath.rst`, `doc/integration.rst`, `doc/control.rst` and
  `doc/design_review.rst` (DR-11 closed at rel2's 341.1 / 65.9 ps).
- Issue 25: the reset check reads every core edge from the assertion of
  each reset (`rst_n` fall, PLL reset through `PLL_CTRL`) and
  `ring_out_valid` at every ring edge from the `rst_n` fall, with the host,
  the engines and ring flits presenting beats across the reset; `ring_clk`
  starts at a seed-drawn phase and runs at 4.005 to 4.060 ns a seed plus
  0 to 30 ps of jitter a cycle, `ref_clk` at a seed-drawn phase
  (`tb/okabena_flr_tb.sv`).
- Issue 24, each mend with its bench test (fails on 9066d9f's RTL, passes
  here; commands and failing lines in the commit messages):

| Item | Mend | Test |
|---|---|---|
| 1 | kill marks that stay set from the cycle a waiting beat sees its function frozen until it leaves (`port_buffer`, `tx` T2 and queue slots, `cplbuf` merge stage, `rx` S3 and request queue, and the TLP open at the `rx` and `tx` intakes) | `kill_queued` (rounds A to E: host MWr, completion, engine MWr and MRd, open host and engine TLPs; F to H: the engines' completion to a host read queued at a stalled `pcie_tx`, made a UR completion by a pop or in place) |
| 2 | completion-timeout windows (`iso` stale window, `ring` start-up window) count only cycles with `pcie_rx_ready` = 1; `CPL_TIMEOUT` covers the host latency without the cycles the block refuses `pcie_rx` (`doc/integration.rst`) | `stale_window` (scrub and core-reset rounds) |
| 3a | an acknowledgement sampled at the edge that takes the freeze notice is ignored (`iso`, 9 flops) | `release_race` |
| 3b | a release fired with an event of the same function in the intake stage sends no notice | `release_race` (events at r-4 to r+1) |
| 4 | ready, `np_ok` and valid outputs ANDed with the asynchronously asserted core reset at the top; `ring_out_valid` with the ring reset | `resets` (restored reset check) |
| 5 | `fdec` masks the queue field per PF in the first decode cycle | `decode_commit` |
| 6 | a UR completion without RO waits for the beats in T2 and the transmit queue when it entered the UR queue (`tx`, 15 flops) | `ur_order` (Attr 0, RO, scrub UR) |
| 7 | west and east budgets count from the neighbours' register clock: input max + offset, output min - offset, offset = export latency + neighbour's tree - mean arrival, read at each loaded corner; the tree is 200 ps at SS (the corner of the requirement's export figure) and 160 / 140 ps at TT / FF, scaled as the block's own tree (`constraints/func.sdc`, `doc/constraints.rst`); `port_buffer` as two slots with read and write pointers, so `pcie_tx_ready` and `qe_rx_ready` drive about 43 flops each, not 1,400 | closure: run rel5 (below) |
| 8 | `scripts/layout_figures.tcl` exits 1 on an SLVT share over 28% or an unread figure; `make layout-figures` fails with it | `make layout-figures-selftest` (40% SLVT, no core, not a database) |
| 9 | four-state Icarus check `make four-state` (in `make ci` and the own checks): two FLRs scrubbed and released under traffic, no X or Z control output after reset; `tagtab` ends the tag scan on the frees (masked by the row's valid bit), not on the hits | `make four-state` (failed on 9066d9f: `u_dpath.tag_scan_done` X at core edges 1422 and 2625) |
| 10 | `PLL_CTRL[0]` reaches `u_pll/RST` through a two-flop synchronizer and a flop on `ref_clk`; `FBDIV` from a `ref_clk` register loaded only at edges before which both the synchronized reset and `RST` read 1 (8ada353), so never at the edge at which `RST` rises; `RST` and the divider hold while `test_mode` is 1 (1beb106); crossing list, SDC comments and documents in line | `pll_ctrl` rounds inside `resets` (the PLL model fails on an `RST` or `FBDIV` change off a `ref_clk` edge, or on `FBDIV` changing other than while `RST` is 1, also on values sampled at `REFCLK` falling edges); round 2 writes the divider in the ring write after the reset and fails on e8f5c0d's `clkrst` ("FBDIV 10 -> 12 ... while RST 0 -> 1"); `scan_mode` writes `PLL_CTRL` on `test_clk` in test mode and fails on 8ada353's `clkrst` ("FBDIV 12 -> 10 ... not at a REFCLK edge") (`runs/rel6_1beb106.rst`) |

**Version 1.0 (RTL 87411f5): signed off.** SIGNOFF PASS in the whole sign-off
run signoff_rel2 on run rel2 (RTL 87411f5, flow of abc8cf1), and in the
release run release1 (`signoff run signoff/okabena_flr.toml --release`
at 8d4ee38 on rel2's build): SIGNOFF PASS, 30 passed, `record` 21 of 21
against `runs/signoff.csv`. Release notes: `doc/release-1.0.rst`.

- Run rel2 (`runs/rel2_abc8cf1.rst`): `make signoff` at abc8cf1 in run
  rel1's build folder. rel1 built every stage from a clean checkout of
  b075727 on an empty build folder (`runs/rel1_b075727.rst`); abc8cf1
  changes one stage input (`flow/eco_vt.tcl`), so `make` reran the
  Vt-swap ECO, the final stage, GDS, views, sign-off and own checks.
- signoff_rel2 (`--record`, `runs/signoff.csv` of 8d4ee38; items
  `runs/signoff_rel2/items.txt`, worst paths `runs/signoff_rel2/`):
  SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
  faults, record.
- Setup in func: +3.1 ps at SS, +105.4 ps at TT, +155.0 ps at FF. Hold in
  func and shift: +20.6 ps at SS, +14.1 ps at TT, +6.0 ps at FF.
- Clock slew 37.0 ps at TT (bound 60 ps); IR VDD 2.34%, VSS 1.70%, VDDA
  0.19%, VSSA 0.21%; power 192.7 mW; 0 routing violations; drc and lvs
  pass.
- Own checks on rel2's final database (inside `make signoff`): 5 of 5;
  clock report 341.1 / 65.9 ps at SS (bounds 350 / 80), exports 150.8 /
  137.0 ps; VDDA / VSSA 0.174% / 0.200%; utilization 61.02%; SLVT 11.10%.
- The fix of abc8cf1: signoff_rel1 failed at -0.019 ps at SS on one path
  whose cells were all SL already. The Vt-swap ECO now slows the capture
  leaf buffer of such an endpoint by one Vt step where slack and hold
  allow (`clkbuf_leaf_89_clock_trunk_net_0` SL to L: -0.02 to +4.35 ps in
  the stage).
- Release run release1 (`runs/signoff_release1/`, record
  `runs/rel2_abc8cf1.rst`): `--release -j 6`, 17:23 to 18:56 UTC, on the
  same build as signoff_rel2; every figure within the record's bounds.
- The release's build is rel2: rel1's stages from an empty build folder
  at b075727, the stages from the Vt-swap ECO on at abc8cf1. A build of
  abc8cf1 from an empty folder (run rel3, `runs/rel3_abc8cf1.rst`) does
  not repeat rel2: its second global route differs from rel1's (-18.5
  against -15.4 ps), its Vt-swap ECO ends at -1.1 ps at SS, and its own
  clock report misses insertion at SS (355.0 ps against 350). It was
  stopped inside its `--release` sign-off run at the landing.
- Figures below this section are of run r9f unless they name a run
  (rel1, rel2, r9g, rel5, rel6, rel7); the target table is at rel7's figures.

Work after release 1.0 (commits 100cd10 to this one; signed off at this commit as run rel7):

- The flow of this commit differs from rel2's (abc8cf1) in the Vt-swap
  ECO (`flow/eco_vt.tcl`, its rules in `flow/route.mk`) and in the repair
  on the first global route, now in two sessions (d60945f). Runs rel5
  and rel6 were built with both, and rel7 descends from them (rel7:
  SIGNOFF PASS, Status above).
- Vt-swap ECO guard (3293a3b): the clock leaf step may not take clock
  insertion at SS over 345 ps or skew over 77 ps (bounds 350 / 80 ps), or
  further over where they were over; insertion and skew are read before
  and after the setup rounds (smoke test D: 408.2 / 98.8 ps, equal to the
  own clock report's on the same database and SPEF); a capture clock
  driver is set back on a hold miss only where a swap slowed it. The
  stage cannot make the latest clock earlier: the latest sinks are SRAM
  clock pins, whose paths are SL from the root mux to the feed buffer
  (589 of 3,554 clock cells are not SL, none on those paths;
  `runs/probes/eco_vt_smoke/`).
- Repair on the first global route in two sessions (d60945f): the repair
  writes its database before legalization, a fresh session legalizes it.
  The legalize session, run twice on one pre-legal database of rel4's
  input, gave the same database (same MD5) and report
  (`runs/probes/grt_repair_legalize/`); the repair session in this form
  has not run yet (the same commands as the probe cut of
  `runs/probes/repeat_rel4.txt`, item 6, which repeated). Its legalized
  slack lines now read the old guides in a fresh session (probe: -65.2
  ps, hold -43.1 ps; rel4 in-session: -183.1 ps, hold +5.0 ps).
- Trial, not adopted (826e233, `runs/probes/groute_sessions/`): the
  second global route in three sessions, each legalization in a fresh
  session. On rel4's input its repair round equalled rel4's (-201.5 to
  -18.4 ps, 21 cells, 149 hold buffers) and its legalization mirrored
  52,235 cells as rel4's did, but the full global route and Vt swaps
  after it read -31.9 ps, hold -49.4 ps, where rel4's one-session stage
  read -16.4 ps, hold -7.0 ps; the route gate (-30 ps) would stop it.
  Cause not traced.
- Vt-swap ECO in four sessions, one corner each: func at SS (setup),
  func_hold at FF (hold; the func swaps on a miss set back), shift at FF,
  shift at SS. The port budgets' reference register
  (`at_mean_arrival`) depends on the corners loaded: on rel4's tree
  database SS, FF and SS with FF gave three different registers
  (`runs/probes/ref_pin_corners_rel4_cts.txt`), as sign-off loads one
  corner; rel3's -1.7 ps from `ring_in_node[1]` (stage +5.3 ps with SS
  and FF) is the case it aims at, not yet shown on it.
- The shift sessions no longer slow the capture register (smoke test:
  with it, hold in shift fell from -131.5 to -147.0 ps at SS); the clock
  leaf step may take a second Vt step (SL to L to R).
- A crash of the clock leaf step found and fixed (15208f4): after a step
  that was set back it read freed paths (signal 11 in a smoke test on
  rel4's repair database); the old step of abc8cf1 had the same fault,
  not met in rel1 to rel3. Smoke tests: `runs/probes/eco_vt_smoke/`.
- Run rel4 (`runs/rel4_100cd10.rst`), every stage from a clean checkout
  (flow files of 15208f4 from the first global route on), started at
  21:38 UTC on 23 Dec: stopped in detailed routing at stop 18's landing,
  continued by `make` from there at 03:10 UTC on 24 Dec in its own
  checkout at 3135419 (no flow file differs from 15208f4). Detailed
  route 2 h 43 min at 14 threads, 0 violations. Own clock report on the
  routed database and its SPEF (probe, before the ECO): 333.9 / 60.1 ps
  at SS (bounds 350 / 80), exports 150.8 / 136.5 ps. ECO sessions:
  shift -47.6 to +10.0 ps (955 cells); func on entry -64.5 ps (rel1 -76.9
  ps), after setup repair -23.1 ps (rel1 -6.2 ps), hold +10.0 ps, 14
  leaves split, 13 moved; second shift -27.3 to +10.0 ps. Incremental ECO
  route 1 h 51 min, 0 violations. Vt-swap ECO func session: setup at SS
  stayed at -60.8 ps after 4,753 swaps to SL (rel1's started at -4.4 ps);
  the worst endpoint (`u_rx_buffer.entry[1349]`) hangs on a leaf buffer
  that the ECO split (`eco_leaf_5_buf`). Stopped in that session at this
  landing: rel4 will not pass sign-off `slack` as it stands. Stage
  times here are 1.9 to 2.5 times rel1's, so a whole `make signoff`
  takes longer than a session.
- Repeatability traced (`runs/probes/repeat_rel4.txt`): the first global
  route repeats bit for bit; the repair on it and the second global route
  each first differ at `optimize_mirroring` after their in-session repair
  (4 orientations of 139,201 instances, same log before it). The repair
  cut before its legalization repeats (same MD5 twice), and legalizing
  that database in a fresh session repeats; in the repair's own session
  it does not.

Earlier work on issue 11, runs r9 to r9f (records under `runs/`):

- Run r9 (`runs/r9_87411f5.rst`): r8's scan database with the tree fix
  of cf93342, routed (0 violations); sign-off (signoff_r9, stopped in
  `routing` for memory): the tree-stage defect is gone (`gatesim`,
  `structure`, `equiv`, `rtl`, `crossings`, `power`, `ir`,
  `constrained` pass); setup -23.3 ps, hold in shift -69.7 ps, slew on
  63 pins at SS, clock slew 114.5 ps at TT.
- Timing ECO in three sessions (`flow/eco.tcl`): hold in shift under
  `constraints/shift.sdc` (the flow repaired hold in func only), the
  func repairs, hold in shift again; long clock leaves split or their
  buffer moved to the sinks (10 and 13 in r9e); slew repaired once more
  with `test_mode` free (the ring clock mux's select and test clock
  nets, taken for constants by the resizer).
- Incremental ECO route by default (`ECO_ROUTE_FULL=0`): run r9e routed
  4,110 nets in 42 min to 0 violations, no DRT-1231 (eco3's full route:
  2 h 49 min).
- Vt-swap ECO (`flow/eco_vt.tcl`, new): setup at SS by swaps to SL, the
  drivers of nets over the slew limit to SL, then hold in shift by swaps
  to a slower Vt; no routing; the SDC read after the SPEF, so that the
  port budgets' reference pin follows the extracted arrivals (signoff_r9e:
  -8.3 ps from `qe_rx_ready` where the stage read +2.8 ps). The final
  stage takes its database by default.
- Pending rows of the r8 tree defect removed (signoff_r9: nothing fails
  under them).
- Shift sessions of the ECO and the Vt-swap ECO time the registers
  behind clock gates (9a488c0): `scan_en` free with its own paths false,
  since an ICG with SE held at 1 passes no edge in OpenSTA (signoff_r9f's
  -15.5 ps, reproduced by a probe; the fixed session found 967 endpoints
  under margin on r9's routed database). Not yet routed or signed off.

Fixes of issue 11 from earlier commits, each with the figure that shows it:

- Run r8 (`runs/r8_87411f5.rst`): every stage from synthesis on the new
  machine, routed and signed off (signoff_r8: setup -28.9 ps at SS, hold
  -47.0 ps in shift, slew on 58 pins); its netlist had four clock gates
  copied by the tree builder without a clock (fixed in cf93342, with
  `scripts/check_clock_pins.tcl`).
- Second global route: one round of setup repair with buffering on its
  guides, routed again incrementally, then a full global route, then a
  setup repair by Vt swaps on the last guides; no gate cloning in the
  round (trial r8b: -13.5 ps against -75.8 ps with cloning).
- Correlation after the fixes (`runs/correlation_r8.rst`): placement
  +1.1 ps, global route -19.3 ps, SPEF -28.9 ps on one netlist (r4:
  -144.8 / -460.2 / -563.4 ps).
- Clock (issue 11, item 5): gate-chain tree by default.
- RTL (freeze list below): the drain pick and the per-bank open set
  (33edb50), the host-table search and the done counts (87411f5), each
  from a placed worst path, each proved equal to its earlier form
  (`scripts/equiv_pick.sh`, `scripts/equiv_module.sh`, both seen to fail on
  a bad input); placed setup r5 -277 ps, r6 -104 ps, r7 and r8 -77 ps
  (bound -50 ps).
- Global-route repair order: hold, then setup, then a second hold pass
  (r6's second global route -186.3 ps with hold last, -126.5 ps with hold
  first).
- Clock trials t1 to t8 (`runs/cts_trials3_r6.rst`): the gate-chain tree
  (`flow/cts_chains.tcl`), the default from ba1a2ce.
- Hand-off notes `doc/handoff.rst` (issue 12).
- RTL drop (RTL freeze list below): request queue read mux in 11 slices
  with own pointer copies (signoff5's worst setup path at SS); the tag
  lookup's function check per bank (the worst at FF); a drain hold that
  bounds the wait of a buffered completion to 1,000 cycles with `qe_rx`
  ready (backpressure run: 1,356 to 106 cycles), checked by the bench on
  every run; bench and the six figures unchanged (1000 / 1000 beats,
  latencies 4 / 4 cycles, scrub 87 cycles, 0 lost slots).
- Mutants 29 of 30, control 20 of 20 (two new survivors of the drain hold
  caught by the busy-input rounds of `+test=cpl_order`); survivor
  `rtl/cplbuf.sv:180` reasoned equivalent under the specification, not
  proved.
- Synthesis keeps every flop apart under its RTL name: sign-off `rtl`
  passes 6 of 6 on the synthesized netlists of 1cfbbfd and 655d093 (r4:
  3,586 registers and 192 macro inputs failing;
  `runs/rtl_names_655d093.rst`). Not yet checked on a final database.
- Correlation (`runs/correlation_r4.rst`): on r4's routed netlist the
  placement estimate read -144.8 ps, the global route -460.2 ps, the SPEF
  -563.4 ps. Causes: detours round the macro columns (544 of 548 nets
  routed over twice their estimate cross one) and low M3/M7 capacitance.
  Fixes: layer capacitance fitted to routed nets for global-route
  estimates (-567.8 ps against -563.4 ps), cross channels halfway down the
  payload columns and tag stacks, setup repair on the first global route
  (sizing, Vt and pin swaps; r4 probe -268.8 to -114.8 ps in 10 min).
- Detailed route only with global-route overflow 0 and setup within 30 ps
  of met (`flow/route_gate.sh`).
- Slew and capacitance: `repair_design` to 20% under the limits and 120 um
  of wire a driver in every repair stage.
- Hold and scan: chains stitched again after the tree within clock
  branches; on r4's tree the SI pins failing hold at FF before repair fell
  from 3,826 to 262 (`runs/clock_r5.rst`); hold buffers reported per run.
- Clock: cause of the r4 misses found (the global router keeps only
  non-leaf clock nets on M4-M7; leaves run on M2/M3); leaves now at most
  16 sinks within 30 um; with the gate-chain tree run r8 meets 350 / 80 ps
  at SS on the SPEF (346.1 / 67.7 ps).
- ECO route: cause of DRT-1231 found (57 kept wire landings 3 to 9 dbu off
  an access point); the incremental mode frees those nets and moves no
  cell; not yet run to its end (23.7 GB; `runs/eco4_655d093.rst`).
- Fixed outline (die 196.884 x 293.220 um, locked goal); planned size
  corrected to about 108,000 cells at `NUM_VF` = 32.

## Runs

Run rel5 is of this commit's RTL (d9e22c2; `runs/rel5_d9e22c2.rst`, in
progress at the landing). The runs below it are of RTL 87411f5, the RTL of
version 1.0.

Runs rel1 and rel2 (RTL 87411f5): rel1 is `make signoff` from a clean
checkout of b075727 on an empty build folder (`runs/rel1_b075727.rst`);
rel2 is `make signoff` at abc8cf1 in rel1's folder, which reran the
stages from the Vt-swap ECO on (`runs/rel2_abc8cf1.rst`). Build folder
`/var/cache/okabena/build_rel` (not committed). Threads as `flow/*.mk` pin
them.

| Stage | rel1 / rel2 | Wall time |
|---|---|---|
| Synthesis, floorplan, placement, scan (rel1) | 109,149 cells; 52.28% in the fixed outline; placed 54.08% | 16 min |
| Tree, repair (rel1) | links over 20 ps apart 545 to 42; repair -23.8 ps legalized, hold +5.8 ps, 8,411 hold buffers | 51 min |
| First global route, repair on it (rel1) | -193.8 ps on the guides; -114.1 ps legalized; 1,013 + 12 hold buffers | 20 min |
| Second global route, one repair round, Vt swaps (rel1) | -15.4 ps, TNS -0.03 ns; overflow 0; route gate PASS | 18 min |
| Detailed route, fill (rel1) | 0 violations; peak 25.2 GB | 66 min (14 threads) |
| ECO sessions shift, func, shift (rel1) | hold in shift -55.6 to +10.0 ps; func: -76.9 to -6.2 ps, 14 leaves split, 13 moved; second shift -32.5 to +9.8 ps | 18 min (8) |
| Incremental ECO route (rel1) | 86 nets freed by the landing check; 0 violations | 40 min (12) |
| Vt-swap ECO (rel2) | func: -4.4 ps, 13 swaps to SL, -0.02 ps; capture leaf `clkbuf_leaf_89_clock_trunk_net_0` SL to L, +4.4 ps; hold func +4.6 ps; shift: +4.6 to +6.0 ps, 2 swaps | 10 min (8) |
| Final, GDS (rel2) | GDS 233.4 MB; 141,237 standard cells, 61.02% | 1 min |
| Sign-off signoff_rel2, own checks (rel2) | SIGNOFF PASS, 29 passed; own checks 5 of 5 | 1 h 13 min (-j 8) |
| Sign-off signoff_rel1 (rel1, for comparison) | SIGNOFF FAIL, 28 passed: setup -0.019 ps at SS on 1 endpoint | about 67 min (-j 8) |

Run rel4 (RTL 87411f5, `runs/rel4_100cd10.rst`): `make signoff
SIGNOFF_RECORD=--release` from a clean checkout on an empty build folder
(`/var/cache/okabena/build_rel4`, not committed), synthesis to repair at
305a57a, from the first global route on at 100cd10, checkout at 15208f4
from 00:08 UTC (flow files of 15208f4; this commit's differ in the Vt-swap
ECO guard and the two-session repair on the first global route). Stopped in detailed routing at the
landing of stop 18, continued at 3135419 in this session; beside it the
probes of both sessions.

| Stage | rel4 | Wall time |
|---|---|---|
| Synthesis, floorplan, placement, scan | as rel1 | 31 min |
| Tree, repair | repair -23.8 ps legalized, hold +5.8 ps, 8,411 hold buffers (rel1's figures) | 19 + 78 min |
| First global route, repair on it | global route -104.1 ps; legalized -183.1 ps, TNS -11.47 ns; 974 + 3 hold buffers | 4 + 44 min (beside a repeat) |
| Second global route, one repair round, Vt swaps | -201.5 to -16.4 ps, TNS -0.06 ns; hold -7.0 ps; overflow 0; route gate passed | 50 min (beside a repeat) |
| Detailed route (first start) | 0th iteration 1 h 00 min (peak 23.7 GB); first iteration started at 02:50 UTC; stopped at stop 18's landing | from 01:26 UTC (14 threads) |
| Detailed route, fill (continued by `make` at 3135419) | 0 violations after 5 iterations; 1,369,028 um, 1,531,893 vias; peak 25.3 GB | 2 h 43 min (14 threads), 03:10 to 06:02 UTC |
| Own clock report on the routed SPEF (probe) | 333.9 / 60.1 ps at SS; exports 150.8 / 136.5 ps; CLOCK PASS | |
| ECO sessions shift, func, shift | shift -47.6 to +10.0 ps (955 cells); func -64.5 to -23.1 ps, hold +10.0 ps, 14 leaves split, 13 moved (1,342 cells); second shift -27.3 to +10.0 ps (551 cells) | 9 + 25 + 6 min (8 threads) |
| Incremental ECO route | landing check 802 s: 90 nets freed; 4,996 nets routed globally; 0 violations after 4 iterations; peak 26.7 GB | 1 h 51 min (12 threads), 06:46 to 08:37 UTC |
| Vt-swap ECO, func at SS (15208f4) | 4,753 swaps to SL, setup -60.8 ps at SS after six rounds; clock leaf `eco_leaf_5_buf` SL to L, -57.6 ps; stopped at the landing before its report | from 08:40 UTC (8 threads) |

Runs r9, r9e and r9f: RTL 87411f5 (`runs/r9_87411f5.rst`). r9 is r8's
scan database with the tree stage of cf93342 (its stages to the second
global route in `runs/r8_87411f5.rst`); r9e is the timing ECO of r9's
routed database (flow of a0cac8d, Vt-swap ECO of 60dceb7); r9f takes
r9e's routed ECO database through the Vt-swap ECO of ea7d345, the final
stage, the whole sign-off and the own checks. Build folders
`/var/cache/okabena/build_r9`, `build_r9e`, `build_r9f` (not committed);
`make` rebuilds them from r8's stages on (the flow files of this commit
differ from r9f's only in the shift sessions of 9a488c0, not yet run).

| Stage | r9 / r9e / r9f | Wall time |
|---|---|---|
| Tree to second global route (r9) | see `runs/r8_87411f5.rst`: second global route -10.2 ps, TNS -0.03 ns, hold -10.0 ps, overflow 0, gate PASS | |
| Detailed route (r9) | 0 violations; 1,365,063 um, 1,527,381 vias; peak 25.5 GB | 63 min (14 threads) |
| Sign-off of r9 (signoff_r9, stopped in `routing` for memory) | tree defect gone; setup -23.3 ps (39 endpoints), hold func FF -9.1 ps, shift -69.7 ps (SS); slew 63 pins at SS (0.522 ns, ring clock mux); clock slew 114.5 ps at TT on 8 pins | 1 h 07 min (-j 12) |
| ECO, shift session (r9e) | hold in shift -69.7 to +10.0 ps, 228 hold buffers (registers behind clock gates untimed, see Open) | 5 min (8) |
| ECO, func session (r9e) | 10 long clock leaves split, 13 leaf buffers moved; repair_design 256 buffers, 6 more with `test_mode` free; setup -23.3 to -2.9 ps; hold +10.0 ps, 128 hold buffers; 2,161 cells new or resized | 13 min (8) |
| ECO, second shift session (r9e) | -15.9 to +10.0 ps, 5 cells | 2 min (8) |
| Incremental ECO route (r9e) | 4,110 nets; 82 freed by the landing check; 0 violations, no DRT-1231; peak 26.0 GB | 42 min (12) |
| Vt-swap ECO (r9f) | func: setup -15.1 to +2.8 ps at SS, 1,109 swaps to SL, 1 slew driver; hold func +0.1 ps; shift: hold +5.3 ps read, 0 swaps | 7 min (8) |
| Final, GDS (r9f) | 141,177 standard cells (7,564 taps), utilization 61.01%, SLVT 12.26% | 2 min |
| Sign-off signoff_r9f | SIGNOFF FAIL: 27 passed; failed slack (hold in shift at TT and FF) and clocks (clock slew at TT on 2 pins) | 1 h 14 min (-j 12) |
| Own checks (r9f) | clock report PASS (338.1 / 62.9 ps at SS, exports 150.8 / 137.9 ps); scan flush PASS (16 chains, longest 1,424); VDDA / VSSA 0.174% / 0.200%; layout figures; views check PASS | 22 min |


Run r8: RTL 87411f5, every stage from synthesis (`runs/r8_87411f5.rst`);
flow of ba1a2ce to the repair on the first global route, of 817f500 from
the second global route on (the same files as this commit's, except the
tree stage's fix of cf93342, which r9 carries). Build folder
`/var/cache/okabena/build_main` (not committed). Threads as `flow/*.mk`
pins them.

| Stage | r8 | Wall time |
|---|---|---|
| Synthesis | 109,149 cells (96,953 logic), SLVT 8.1% | 3 min (4 threads) |
| Floorplan, placement | 52.28% in the fixed outline; placed -77 ps, TNS -10.4 ns (ideal clocks; bound -50 ps: miss) | 17 min |
| Tree (gate chains) | links over 20 ps apart 554 to 43; exports 148.2 / 169.4 ps (placement estimate) | 12 min |
| Repair | -66.2 ps, TNS -31.4 ns, hold +5.9 ps; 8,428 hold buffers | 33 min (8) |
| First global route | overflow 0; -121.1 ps, TNS -51.77 ns | 2 min (8) |
| Repair on it | -50.7 ps, TNS -0.74 ns, hold +5.0 ps; 1,219 hold buffers | 17 min (8) |
| Second global route, one repair round, Vt swaps | -83.6 to -25.9 ps (incremental guides), full global route, -13.5 ps, TNS -0.05 ns, hold +1.8 ps; overflow 0; 136 hold buffers; route gate PASS | 25 min (6) |
| Detailed route, fill | 0 violations after 8 iterations; 1,366,057 um, 1,529,082 vias; peak 25.2 GB | 69 min (14) |
| Final, GDS | 139,746 standard cells, utilization 60.71%, SLVT 11.45%; GDS 232.4 MB | 2 min |
| Sign-off signoff_r8 | SIGNOFF FAIL: 18 passed; failed gatesim, equiv, structure, crossings, power, ir, constrained (the unclocked flops); open rtl, slack, clocks, electrical | 1 h 05 min (-j 12) |

Trials on r8's repair on the first global route, same input, 6 threads:
the settings of ba1a2ce (gate cloning, no Vt swaps) -75.8 ps, TNS -3.41
ns; r8b (no cloning, Vt swaps) -13.5 ps, TNS -0.05 ns, taken; r8c (r8b
with 5% critical nets in the last global route) -23.1 ps, hold -24.9 ps.

Earlier runs of RTL 33edb50 and 87411f5: r6 (`runs/r6_33edb50.rst`) and
r7 (`runs/r7_87411f5.rst`), flow of 31ef7b7 and of 98bfd4b's grt_repair
order where named; build folders lost with the machine. Times on the
machine of that landing.

| Stage | r6 (33edb50) | r7 (87411f5) |
|---|---|---|
| Synthesis | 108,514 cells (97,034 logic), SLVT 7.7%; 5 min | 109,149 cells (96,953 logic), SLVT 8.1%; 4 min |
| Floorplan | 52.21% in the fixed outline | 52.28% |
| Placement (ideal clocks, SS; bound -50 ps) | -104 ps, TNS -32.1 ns; 53.98%; 13 min | -77 ps, TNS -10.4 ns; 54.08%; 11 min |
| Clock tree (placement estimate, SS) | 424.5 ps / skew 108.6 ps (miss); 9 min | 410.4 / 98.8 ps (miss); 10 min |
| Repair (placement estimate) | -64.6 ps, TNS -6.9 ns, hold +5.3 ps; 11,238 hold buffers; 38 min (8 threads) | -59.3 ps, TNS -23.3 ns, hold +0.8 ps; 9,330 hold buffers; 25 min (4 threads) |
| First global route | overflow 0; -225.8 ps, TNS -142.36 ns | overflow 0; -115.0 ps, TNS -87.92 ns |
| Clock on its guides (SS) | 452.7 / 136.1 ps (miss) | 442.3 / 126.6 ps (miss) |
| Repair on the global route (hold last) | -71.2 ps after setup repair; -175.3 ps after 1,429 hold buffers | -51.4 ps after setup repair; -52.8 ps after 955 hold buffers |
| Second global route (gate: -30 ps) | -186.3 ps, TNS -69.57 ns (gate fails) | -89.8 ps, TNS -33.50 ns (gate fails) |
| Trial: hold first | grtx: -72.6 ps legalized, -126.5 ps on the second global route | hold first, second hold pass (98bfd4b): -51.4 ps legalized, 947 + 7 hold buffers, hold +5.0 ps; -75.8 ps, TNS -32.71 ns on the second global route |

Runs r7b and r7c (`runs/r7_87411f5.rst`): r7's scan database with the
gate-chain tree (`CLOCK_TREE_SCRIPT=flow/cts_chains.tcl`; r7b trial t6,
r7c trial t8).

| Stage | r7b (t6 tree) | r7c (t8 tree) |
|---|---|---|
| Clock tree (placement estimate, SS) | 359.2 / 55.1 ps (insertion miss, tag bank `wclk`) | 347.7 / 53.4 ps, exports 151.5 / 169.4 ps: CLOCK PASS |
| Repair (placement estimate) | -25.8 ps, TNS -2.4 ns, hold +3.7 ps; 7,739 hold buffers (r7 9,330) | stopped at the landing in setup repair (after repair_design -148.3 ps) |
| First global route | overflow 0; -131.9 ps, TNS -41.27 ns (r7 -115.0 ps, -87.92 ns) | not reached |
| Clock on its guides (SS) | 370.7 / 70.1 ps (insertion miss; skew pass) | tree alone, no repair: 382.1 / 88.8 ps |
| Repair on the global route (hold first) | -59.0 ps, TNS -19.21 ns, hold +5.0 ps; 239 + 16 hold buffers | |
| Second global route (gate: -30 ps) | overflow 0; -59.2 ps, TNS -5.15 ns (gate fails); clock 370.7 / 71.1 ps on its guides | |

Run r5: RTL 7e17709 with the fixes of issue 11, flow of this commit, in
`/var/cache/okabena/build_r5` (not committed; `build/` points there at this
landing; `make` rebuilds it); record `runs/r5_7e17709.rst`.

| Stage | Figures | Wall time |
|---|---|---|
| Synthesis | 108,434 cells (1.00 of the planned 108,000), 96,392 logic, 12,040 buffers, 2 ties, SLVT 7.5%; every flop under its RTL name | 9 min |
| Floorplan | fixed outline, die 196.884 x 293.220 um; standard cells 14,118.8 um2, macros 14,884.0 um2, utilization 52.13%; cross channels 10.8 um | 2 min |
| Placement | setup -277 ps, TNS -197.1 ns at SS (ideal clocks; bound -50 ps: miss; r4 -62 ps), worst `u_rx.lookup_valid` to tag bank `raddr_in`; 53.82%; 122,863 cells; SLVT 7.26%; estimate overflow 9 (r4 295); floorplan check pass | 38 min |
| Scan | 21,380 flops, 16 chains (core 15, ring 1), 12 synchronizer flops kept out | 3 min |
| Clock tree | chains stitched again: links across clock branches 8,119 to 316, links over 20 ps apart 1,526 to 67; insertion 394.9 ps (miss), skew 78.7 ps at SS on the placement estimate; exports 150.7 / 168.6 ps | 29 min |
| Repair (placement parasitics) | repair_design -335.8 ps; setup repair to -113.6 ps (3,669 s); hold buffers 6,699 (r4 13,803); legalized setup -110.5 ps, TNS -50.1 ns, hold +6.5 ps at FF | 72 min (8 threads) |
| First global route | overflow 0; setup -253.1 ps, TNS -193.4 ns at SS (fitted capacitance); worst `u_cplbuf.merge_header[47]` (launch clock 420.2 ps, 10 buffer levels) | 4 min |
| Clock on the first global route's guides | insertion 450.6 ps, skew 134.7 ps at SS (miss); exports 154.3 / 158.2 ps | |
| Repair on global-route parasitics | repair_design -232.9 ps, TNS -123.49 ns; setup repair at -138.8 ps after about 560 of 600 iterations when last read; stopped by the machine's shutdown, no database written | over 50 min |
Run r4 (earlier commit, RTL 655d093, every stage to GDS and run signoff5):
`runs/r4_655d093.rst`, `runs/signoff_r4.rst`; its stage table:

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
| Detailed route | 0 violations after 8 iterations (44,384 after the first); wire 1,316,650 um on M2 to M7, 1,463,723 vias; peak 25.1 GB at 14 threads | 96 min |
| Fill, final database, SPEF, GDS | 685,015 fillers; 136,946 nets extracted; GDS 222.9 MB (fixed stage: 226.4 MB) | 4 min |
| Routed design (own scripts) | utilization 60.07%; 141,944 standard cells (96,516 logic, 2.01 x 48,000); SLVT 8.62%; insertion 409.6 ps, skew 121.7 ps at SS (miss); exports 147.1 / 130.2 ps at SS | |
| Sign-off (signoff5) | `runs/signoff_r4.rst` | 1 h 27 min (-j 14) |


Run r3 (RTL 3990c25, trial, `runs/r3_3990c25.rst`): placement -42 ps;
clock tree 388.0 ps insertion and 86.0 ps skew at SS on placement
parasitics (bounds 350 and 80); repair -76.2 ps setup and -54.9 ps hold;
first global route overflow 0, setup -400.0 ps, TNS -83.48 ns at SS (RTL
a59baa2: -676.0 ps, -291.7 ns); detailed route stopped in its first
iteration to give r4 the cores.


## Targets and results

Figures of run rel7 and its whole sign-off run signoff_rel7 (RTL 4a15474,
layout of rel5's stages with the second, third and fourth ECO rounds,
`runs/rel7_c8bba72.rst`, record `runs/signoff.csv` of this commit), unless
a row names another run. Bench figures are those of the bench inside
signoff_rel7 (`bench` 17 of 17, `goals` 7 of 7); own-check figures come
from `make own-checks` on rel7's final database; synthesis is
`make synth` at 4a15474 (sign-off's `files.synth`); placement and global
route figures are rel5's, whose stages rel7 keeps. Run names are those of
`runs/runs.rst`.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Bench: qe_rx beats per 1000 cycles | >= 1000 | 1000 | signoff_rel7, 4a15474 |
| Bench: pcie_tx beats per 1000 cycles | >= 1000 | 1000 | signoff_rel7, 4a15474 |
| Completion write latency | <= 5 cycles | 4 | signoff_rel7, 4a15474 |
| Isolation kill latency | <= 6 cycles | 4 (runs' maximum; `workload` at seed 1: 0) | signoff_rel7, 4a15474 |
| Scrub time under full load | <= 600 cycles | 86 (workload), 260 (worst run) | signoff_rel7, 4a15474 |
| Wait of a buffered completion (project bound, `doc/datapath.rst`) | <= 1,000 cycles with `qe_rx` ready; 0 at full load from an empty buffer | checked by the bench on every run (fails over the bound) | signoff_rel7's bench, 4a15474 |
| Slots lost by other functions | 0 | 0 | signoff_rel7, 4a15474 |
| Mutants caught (all / control) | >= 85% / >= 70% | 30 of 30, 2 proved equivalent (100%) / 19 of 20 (95%; survivor 94, Weaknesses) | signoff_rel7, 4a15474 |
| Coverage, lines and branches | >= 90% | 99.47% (1,489 of 1,497) / 99.19% (490 of 494) | signoff_rel7, 4a15474 |
| Cells at synthesis (planned about 108,000 at `NUM_VF` = 32; locked ceiling 96,000 x 1.5) | <= 144,000 | 101,299 (91,697 without buffers and ties, sign-off `size`) | synthesis of 4a15474; signoff_rel7 |
| Die area (locked goal) | <= 57,731 um2 | 57,730.3 um2 (196.884 x 293.220 um) | signoff_rel7 |
| Floorplan utilization in the fixed outline | 52% at the frozen RTL | 52.69% at placement | rel5 placement, d9e22c2 |
| Placed worst setup slack, SS, func (ideal clocks) | >= -50 ps | -96 ps (miss; closed by the later repair stages) | rel5 placement, d9e22c2 |
| Global route overflow | 0 | 0 (first and second global route) | rel5, c6a5830 |
| Setup on the second global route, SS (route gate: within 30 ps) | before detailed route | -4.9 ps, TNS -0.01 ns: gate PASS | rel5, c6a5830 |
| Detailed route violations | 0 | 0 (detailed route and the four ECO routes); sign-off `routing` 0 violations, 0 opens, 0 shorts | rel5; rel6 eco3; rel7 eco4; signoff_rel7 |
| Utilization, routed (cells, taps, macros; fillers out) | | 60.07% | rel7 final, own layout figures; signoff_rel7 |
| Cells, routed (fillers out) | planned about 108,000 at synthesis | 133,696 (7,564 taps, 33,216 buffers and ties, 92,916 logic) | rel7 final, own layout figures |
| SLVT share of cells, routed | <= 28% | 12.50% | rel7 final, own layout figures |
| Clock insertion, PLL to flops and SRAMs, extracted SPEF | <= 350 ps at SS | 341.9 (SS), 273.0 (TT), 242.8 (FF); 20,362 flops, 26 SRAM clock pins | rel7 final, own clock report |
| Clock skew, same set and parasitics | <= 80 ps at SS | 65.3 (SS), 53.1 (TT), 50.5 (FF) | rel7 final, own clock report |
| Export latency clk_out_w / clk_out_e, SS | 150 +/- 20 ps | 152.0 / 133.7 ps (TT 114.8 / 103.8, FF 94.2 / 87.6) | rel7 final, own clock report |
| VDDA / VSSA static drop (own script, PLL 2 mW) | <= 2% | 0.174% / 0.200% | rel7 final, own script |
| Scan chain flush, final netlist (own check) | every chain | 16 of 16 chains (longest 1,424) | rel7 final |
| Hand-off views check (own check) | pass | pass | rel7 final |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed; release run: SIGNOFF PASS, 30 passed, record 21 of 21 | signoff_rel7; release_rel7 |
| Sign-off: function and logic (bench, coverage, mutants, gatesim, size, equiv, structure, crossings, rtl) | pass | pass (bench 17 of 17, gatesim 24 of 24, equiv 6 of 6, structure 7 of 7, crossings 11 of 11, rtl 6 of 6) | signoff_rel7 |
| Sign-off: lock, rebuilt, design, placement, grid, macros, power, parasitics, corners | pass | pass | signoff_rel7 |
| Sign-off: drc, lvs | pass | pass (drc 3 of 3, 258 deck rules; lvs 7 of 7) | signoff_rel7 |
| Sign-off: setup, func, SS / TT / FF | >= 0 | +9.0 / +131.1 / +191.3 ps | signoff_rel7 |
| Sign-off: hold, func, SS / TT / FF | >= 0 | +25.7 / +15.5 / +8.7 ps | signoff_rel7 |
| Sign-off: setup, shift, SS / TT / FF | >= 0 | +3.33 / +3.51 / +3.62 ns | signoff_rel7 |
| Sign-off: hold, shift, SS / TT / FF | >= 0 | +25.7 / +15.5 / +5.7 ps | signoff_rel7 |
| Sign-off: slew and capacitance, SS / TT / FF | within Liberty and SDC | pass (electrical 13 of 13; worst slew 313.6 ps against 320 at SS) | signoff_rel7 |
| Sign-off: static IR, VDD / VSS / VDDA / VSSA | <= 3% / 3% / 2% / 2% | 2.23% / 1.86% / 0.19% / 0.21% (ir 4 of 4) | signoff_rel7 |
| Power at the workload (func, TT) | recorded | 183.6 mW | signoff_rel7 |
| Sign-off: clocks (clock slew <= 60 ps at TT, port-register skew, exports) | pass | pass, 13 of 13 (clock slew 37.4 ps at TT; core_clk port skew 38.0 / 29.4 / 26.6 ps at SS / TT / FF against 50) | signoff_rel7 |
| Sign-off: constrained, exceptions, sdc | pass | pass (constrained 19 of 19, exceptions 3 of 3, sdc 22 of 22) | signoff_rel7 |
| Sign-off: routing, goals, levels, record | pass | routing 5 of 5, goals 7 of 7; levels N/A (no hardened block); record N/A (19 figures written to `runs/signoff.csv`) | signoff_rel7 |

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

  - 1cfbbfd (RTL drop of issue 11, item 3): the request queue's head read
    mux and fall-through select in 11 slices of 61 bits, each with its own
    read-pointer and not-empty copy (`rtl/beat_fifo.sv` `COPIES`,
    `rtl/rx.sv`). Reason: signoff5's worst setup path at SS,
    `u_rx.u_queue.read_pointer[1]` to `u_cplbuf.stage_data[131]`
    (-563.4 ps), ran through the single pointer's buffer tree. The tag
    lookup's function check selected per bank beside the register files
    (`lookup_open`, `rtl/tagtab.sv`). Reason: signoff5's worst setup path
    at FF (-106.8 ps), tag bank `rdata_out` through the bank mux and the
    68-function select to `u_rx.count_cpl_dropped`. Cycle behaviour
    unchanged; bench passes.
  - 7e17709 (issue 11, item 8): drain hold for forward progress of
    buffered completions (`rtl/cplbuf.sv`, `rtl/rx.sv`, `rtl/tagtab.sv`):
    after 64 waiting cycles with room at the merge, `pcie_rx_ready` falls
    at the next TLP boundary until no line waits. Reason: after `qe_rx`
    back-pressure a buffered completion could wait without bound while
    `pcie_rx` sent a beat every cycle (scratch run: 3,296 cycles); the
    bench now checks a bound of 1,000 cycles on every completion and fails
    on 1cfbbfd (1,022 cycles, `+test=backpressure`).
  - 33edb50 (issue 11, timing of run r5's placement): the drain pick
    (`rtl/drain_pick.sv`) as two fixed-priority picks in place of a loop of
    eight rotated selects; the completion open set registered in one copy
    per tag bank from the next frozen vector (`rtl/rx.sv`, `rtl/iso.sv`
    `frozen_next`, `rtl/tagtab.sv`). Reason: r5's two worst placed paths,
    `u_rx.lookup_valid` to tag `raddr_in` (-277 ps, 20 levels) and
    `u_iso.frozen` through the eight bank selects to
    `u_rx.completion_valid` (-264 ps). The pick is proved equal to the loop
    (`scripts/equiv_pick.sh`); the open set holds the same value in the
    same cycle; bench and its figures unchanged.
  - 87411f5 (issue 11, timing of run r6's placement): the host table's next
    allocation candidate found for both outcomes of the request
    (`rtl/hrt.sv`), and the done counts' sums formed before the done pick
    (`rtl/iso.sv`). Reason: r6's worst placed paths, `u_rx.s2_sop` to the
    `u_hrt` candidate (-102.7 ps; -180.2 ps after the tree) and the
    `u_iso.owed` loop (-104.1 ps). Both modules proved equal to 11f7508
    (`scripts/equiv_module.sh`); bench unchanged.

- Outline fixed from 655d093 on (issue 11; locked goal `die_area_um2` <=
  57,731): core 192.564 x 288.900 um, die 196.884 x 293.220 um, the outline
  of run r4's floorplan (synthesis with memories mapped first:
  standard-cell area 14,046.3 um2 of 108,056 cells, macro area 14,884.0
  um2, 52.0%), core height 1.5 x width. Each run reports its utilization
  in it: r5 (7e17709) 52.13%.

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
- Release 1.0: SIGNOFF PASS of the full-size design at RTL 87411f5, whole
  sign-off run signoff_rel2 on run rel2 (flow of abc8cf1), with the own
  checks 5 of 5 on the same database (`runs/rel2_abc8cf1.rst`).
- Issue 24: SIGNOFF PASS of its RTL (1beb106) and constraints on run
  rel6 (whole run signoff_rel6, own checks 6 of 6 on the same database;
  `runs/rel6_1beb106.rst`).
- Issues 30 and 31: SIGNOFF PASS of this commit's RTL (4a15474) and
  constraints on run rel7 (whole run signoff_rel7, own checks 6 of 6 on
  the same database, hand-off views rebuilt, checked and their arcs read
  out; `runs/rel7_c8bba72.rst`).
- Issue 35: bench test for the CTRL stride reset fault
  (`rtl/ring_regs.sv:146`): reset-value reads in `+test=resets`; fails
  with the fault, passes without it (run so_i35, bench 17 of 17).
- Static IR at the workload: VDD 2.23%, VSS 1.86%, VDDA 0.19%, VSSA 0.21%
  (signoff_rel7; bounds 3% and 2%).
- Port-register skew (sign-off `clocks`) and both export latencies at SS
  (152.0 / 133.7 ps, own clock report) on rel7's routed design.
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

- Issue 11 work in this commit (status above): RTL drop with its bench
  checks; register names kept through synthesis; fixed outline and cross
  channels; fitted global-route capacitance and bounded setup repair on the
  first global route; detailed-route gate; repair margins; chains stitched
  again after the tree; the cause of DRT-1231 and an incremental ECO route
  that frees those nets. Each has its record under `runs/`.

Open (each also in `signoff/pending` where sign-off judges it;
`signoff/pending` is empty at signoff_rel7):

- Sign-off's `gatesim` with this commit's bench (reset-value reads of
  issue 35) on rel7's final netlist: not run. rel7's build folder is not
  on this machine and rel7 is not one `make` from an empty folder;
  signoff_rel7's `gatesim` (24 of 24) ran the bench of 4a15474 (unchanged to 5fd380c).

- A `make signoff` of this commit from an empty build folder: not run
  (about 7 h 30 min here, rel5's stage times; longer than a session).
  rel7 descends from rel5's stages, synthesized from d9e22c2, and carries
  the PLL control mends as two patches (`flow/eco_patch.tcl`,
  `flow/eco_patch_reset.tcl`). Their test for an already mended database
  ran on 4a15474's synthesized database only, not on a laid-out one. Of
  the stages on 4a15474's RTL, synthesis, floorplan, placement, scan
  insertion (16 chains, 22 flops kept out, 8 of them named in
  `SCAN_EXCLUDE`), clock tree and repair have run (repair legalized at
  -40.6 ps on placement estimates, rel5's -27.7 ps;
  `runs/rel7_c8bba72.rst`); the global routes and later stages have not.

- Issue 12's release run from a clean checkout with `build/` empty in one
  `make signoff`: release1 ran on rel2's build (see Status). Run rel3
  (clean checkout of abc8cf1, empty build folder) would not sign off:
  Vt-swap ECO at -1.1 ps at SS, clock insertion 355.0 ps at SS (own
  report); its sign-off, stopped before the verdict at the landing, failed
  `slack`: setup -1.1 ps at SS on 1 endpoint, hold in shift -1.7 ps at FF
  on 2 (`ring_in_node[1]`) (`runs/rel3_abc8cf1.rst`). Run rel4, a
  clean-checkout build continued by `make` across sessions, reached the
  Vt-swap ECO at this landing with setup at about -60 ps at SS on its ECO
  route's SPEF (`runs/rel4_100cd10.rst`): not a release candidate.
- Repeatability: the flow does not repeat from the repair on the first
  global route on (rel3 against rel1, same inputs and threads: -293.4
  against -135.0 ps before the second global route's repair). Traced on
  rel4 to the legalization after the in-session repair of both
  global-route stages (4 orientations differ between two runs of one
  input): the repair itself repeats (saved before legalization: same
  MD5), and legalizing the saved database in a fresh session repeats,
  but in the repair's session it does not (`runs/rel4_100cd10.rst`).
  The repair on the first global route now legalizes in a session of its
  own (d60945f; its legalize session repeated on one input, its repair
  session not yet run in this form). The second global route still
  legalizes in its repair's session: the three-session trial changed its
  result (-31.9 against -16.4 ps) and was not adopted.
- Run time: on this machine a whole `make signoff` (rel1: 4 h 15 min to
  the own checks, 1 h 30 min of sign-off) takes longer than a session:
  rel4's detailed route alone took 2 h 43 min, its ECO route's landing
  check 13 min and the ECO route's 0th iteration 40 min; rel4 spans
  three sessions.
- Placement: -77 ps against the -50 ps bound (ideal clocks); closed later
  by the repair stages, but the bound is missed.

Next work, in order:

- A `make signoff` from an empty build folder at this commit, over two
  sessions, to show that the flow reaches sign-off on the mended RTL
  without the patches (both then write their database unchanged).

- rel4's setup at SS after the ECO route (-60.8 ps, worst endpoint under
  the ECO-split leaf `eco_leaf_5_buf`): read the launch and capture
  clock paths of `u_rx_buffer.entry[1349]` on the ECO route's SPEF
  (`/var/cache/okabena/build_rel4/eco/`), and the setup that the func
  session left (-23.1 ps on estimates) against the routed figure.
- Finish rel4: `make signoff SIGNOFF_RECORD=--release` in `/work/rel4`
  (checkout 3135419, `build` linked to `/var/cache/okabena/build_rel4`)
  continues from its last written stage where the folder is still there.
  Its Vt-swap ECO is the first run of the one-corner sessions on a routed
  database (flow of 15208f4, without 3293a3b's guard).
- Repeatability: run the two-session repair on the first global route
  twice on one input at its 8 threads; find why a full global route in a
  fresh session reads worse than one after the incremental round in the
  same session (trial 826e233), then legalize the second global route in
  a session of its own.
- The SRAM clock pins are the latest sinks and route-dependent: tag bank
  4's read clock at SS read 341.1 ps in rel1, 355.0 ps in rel3 (bound
  350); rel4's routed database reads 333.9 ps at the latest sink before
  its ECO. Their clock paths are all SL, so only the tree (the feed
  buffers' choice of net) or an ECO on the feeds can give margin; no fix
  made.
- Setup margin at SS is 3.1 ps and hold at FF 6.0 ps (signoff_rel2): the
  ECO's func session ends at -6.2 ps on estimated parasitics and the
  Vt-swap ECO closes the rest; a setup margin that the ECO route keeps
  would leave the last stage less to do.
- The ECO func session's entry setup (-76.9 ps in rel1, -102.9 ps in r9g,
  -23.3 ps in r9e): traced on rel1 (probe `runs/probes/eco_entry.tcl`,
  `runs/probes/eco_entry_rel1_shift.txt`). The routed database reads
  -25.0 ps at SS; after the ECO's first shift session -76.9 ps, on
  `u_cplbuf.merge_valid` to `u_cplbuf.stage_data[141]`, through
  `hold19684` (HB4xp67, 105.7 ps) that the shift session's hold repair put
  on the functional D path (with `scan_en` free since 9a488c0, D paths are
  timed for hold in shift, and that session sees no func setup). The func
  session's setup repair then works against those delay cells. Fix to
  try: hold repair in the shift session with a setup margin read from the
  func constraints, or on the SI paths only.
- The second hold pass on the first global route: keep delay cells off
  drivers shared with setup-critical loads (r9: -35.7 to -129.6 ps).
- RTL: copies of `u_tagtab.lookup_pending_index` per consumer slice (r8's
  worst path).

Weaknesses found and not fixed:

- `RST` and `FBDIV` have no asynchronous reset (4a15474): after power-up
  they are unknown until `rst_n` has been low for four `ref_clk` edges
  (`doc/interface.rst`, Clocks and resets; the count follows from the
  sequence in `doc/control.rst` and was not simulated at that bound); a
  shorter power-up reset leaves them unknown. No power-on reset port
  exists to enforce it.
- A synchronized PLL reset that reads 1 for one `ref_clk` period gives a
  one-period `RST` and no divider load: `PLL_CTRL[0]` held at 1 for
  30 ns or more always loads (`doc/control.rst`); nothing in the block
  enforces it.
- Port budgets: the neighbour's tree is taken as 200 ps at SS and scaled
  to 160 ps at TT and 140 ps at FF by the block's own tree's ratios
  (rel2); the requirements give one figure, read here as an SS figure like
  the export latency in the same sentence. A neighbour whose tree is
  slower than that at TT or FF can see hold misses at the block's outputs
  (`doc/integration.rst` states the figures). Taken at 200 ps at FF, run
  rel5's repair read -78.6 ps at SS on `qe_rx_data` behind hold buffers.
- Item 6: a UR completion with ID-based ordering but not Relaxed Ordering
  still waits (stricter than PCIe). Its count relies on a UR's cause coming
  at least 3 edges before the UR enters the UR queue (6 or more in `hrt`
  and the walker today); nothing checks that.
- Item 2: releases and the first tag after a core reset wait while
  `pcie_rx` stays refused (`doc/integration.rst`).
- An engines' completion to a host read of F, queued at `pcie_tx` when F's
  event comes, leaves as a UR completion after F's release: its entry was
  freed at the `qe_tx` intake, so the scrub does not wait for it
  (`+test=kill_queued` round F).
- A completion accepted for a read still in the transmit queue frees its
  tag; whether that tag can be issued again before the first read leaves
  `pcie_tx` was not probed.
- The bench does not run at `NUM_VF` = 128: the model builds its per-function
  queues before it reads `NUM_VF` (null pointer in `final_check`). The new
  tests were run at 128 with a scratch fix only.
- The decode model's either-configuration rule during a `COMMIT` covers
  MWr only.
- Verilator cannot show the ports at power-up: with random initial values
  the asynchronous clear acts only on an edge. The four-state Icarus run
  covers unknown values after reset, not power-up.
- The four-state bench reads signals inside the design (scan results, the
  walker, `frozen`); it is a project check, not sign-off's bench.
- `port_buffer`'s restructure: proved equal to its form at 292ce72 at
  depth 2 (PDR, `NUM_FUNC` 4); depth 3 undecided after 5,400 s
  (`tests/formal/port_buffer/run.sh`); random equivalence runs in
  `tests/formal/port_buffer/random.sh`. The form that Icarus elaborates
  (7ed051d) was proved again at depth 2 (PDR, 1,319 s); depth 3 not run
  again.
- Mutant survivor 94 (control) of sign-off's `mutants` (run so_int2 on
  702d917): `rtl/port_buffer.sv:153`, the made-UR condition stuck at 0 in
  `u_tx.u_buffer.verdict_pop`. Traced in sign-off's mutated netlist
  (`mutants/mutated.v` of so_int2): the mutant sits only on the select of
  `verdict_pop.drop_rest` (`_12359_`), which it sets to `!eop`; `made_ur`,
  `killed` and `made_now` keep the true condition (Yosys's `opt_expr
  -mux_bool` made them OR logic). It differs only for a completion to a
  host read of 2 or more beats, which `doc/interface.rst` excludes (one
  beat); in `+test=kill_queued` rounds F, H (pop) and G (hold) the
  completion is one beat and both give 0. Sign-off's mutated bench, rebuilt
  from its build commands: `kill_queued,kill_stall` passes with
  `+signoff_mutant=94`. No round added: a case that kills it lies outside
  the specification. The hand mutant of the earlier note (condition stuck
  at 0 in every field) withdrew the completion with no UR, hence its
  failures.
- Weakness found by that trace: the made-UR branch of `check()` leaves
  `drop_rest` at 0, so a completion of 2 or more beats to a host read that
  is made a UR leaves its second beat on `pcie_tx` as an abort beat outside
  a TLP (scratch bench, 2-beat completion in rounds H and G: "pcie_tx beat
  without sop outside a TLP"). The `qe_tx` intake does not refuse such a
  completion; only the interface's one-beat rule excludes it. Not mended
  (no RTL change after the layout of issue 24 started).
- Survivor 11 (`rtl/cplbuf.sv:181`, `!head_ready` inverted in
  `queue_pop`, group 1 only in sign-off's netlist): a ready head left the
  queue unread while no merge slot was free and came back about 4 edges
  later, so `qe_rx` idled an edge after a stall. `+test=cpl_order` round
  "queued line waits for a slot" (16 rounds, both groups) fails on
  sign-off's mutated bench rebuilt with `+signoff_mutant=11` ("4 beats
  left qe_rx over 5 edges after a 20-edge stall") and passes on the RTL.
  Sign-off's own mutants check was not run on it.
- The ring reset check needs valid flits passing the node at the reset
  (`+test=resets` sends them); other tests do not.
- Bench seeds: the 12 runs passed at seeds 1 to 30 (360 runs) before and
  after the model mend of h6; `+test=stale_tag` alone failed at seeds 2 and
  52 of 60 (model fault, mended) and passes 1 to 300.

- The Vt-swap ECO's one-corner sessions (100cd10, 15208f4) and the guard
  of 3293a3b have run only on unrouted databases (smoke tests C and D);
  their first routed run is rel4's, not reached at this landing.
- The guard of 3293a3b was not seen to refuse a clock leaf step (none in
  smoke test D raised insertion or skew).
  The func_hold session sets back func swaps on hold misses at FF but
  does not read setup again; the set-backs' cost at SS is seen only by
  sign-off.
- The Vt-swap ECO's hold check stops the stage on any fall below the
  value before (or 0): in smoke test C a fall of 0.1 ps (-4.3 to -4.4 ps)
  stopped it.
- The clock leaf step of abc8cf1, which built rel2, could read freed
  paths after a set-back (a crash in a smoke test); the stages of rel1 to
  rel3 had no set-back, so they did not reach that read.
- The reference-pin probe on rel4's tree database named the registers
  only; the clock arrival and port hold figures it asked for did not come
  in 20 min and were not obtained.
- rel2, the signed-off run, is rel1's clean build of b075727 to the ECO
  route with the stages from the Vt-swap ECO on rerun at abc8cf1 by
  `make`; no stage input but `flow/eco_vt.tcl` differs between the two
  commits. A clean build of abc8cf1 (rel3) does not repeat it (Open).
- The clock leaf step of the Vt-swap ECO (abc8cf1) delays the capture
  clock of 16 registers (`clkbuf_leaf_89_clock_trunk_net_0`, BUFx16f SL to
  L) and takes as much from the paths they launch; it is judged in the
  stage by setup WNS at SS and hold in func at SS and FF only; TT is
  judged by sign-off alone.
- The Vt-swap ECO read +4.4 ps of setup at SS; sign-off read +3.1 ps on
  another endpoint (`pcie_tx_ready` to `u_tx.u_buffer.entry[1147]`, a port
  budget path); the 1.3 ps difference is not traced.
- The ECO's func session times the shift paths with `scan_en` at 1 under
  the func clocks (its last hold pass); the registers behind clock gates
  are untimed there as well (same trap as the shift sessions); not changed.
- The ECO's setup repair stopped at -2.9 ps on estimated parasitics of the
  touched nets; the Vt-swap ECO closed setup at SS (1,109 swaps to SL,
  SLVT share 8.1% at synthesis to 12.26% routed).
- Func hold after the Vt swaps was +0.1 ps in the stage (SS and FF);
  sign-off passes it, with no margin to spare.
- The ring clock mux's test path (`u_clkrst.u_ring_mux`) has its AND gate
  225 um from its OR gate; two BUFx4f from the ECO now drive it; in shift
  the ring tree arrives about 70 ps after the core tree at FF.
- Two whole sign-off runs at once need about 44 GB of the machine's 47 GB;
  signoff_r9 and signoff_r9e were stopped for memory before their verdict.
- The Vt-swap ECO's first version looked cells up by STA names (escaped
  brackets) and missed every bracketed cell; a run of the resizer's own
  Vt-swap repair on extracted parasitics stopped with a segmentation
  fault; the stage now makes its own swaps.
- The tree builder (`clock_tree_synthesis`) copied four clock gates in
  r8 without a log line; the tree stage now chains such copies and stops
  on an unclocked register or gate, but the copying itself is not
  controlled.
- The own clock report counts only sinks on the clock network: r8's 24
  unclocked flops were not among its 20,192 flops, and it passed.
- The clock report on global-route guides (platform RC, not the fitted
  one) read 314.0 / 113.4 ps (skew miss) on r8's second global route; the
  SPEF read 346.1 / 67.7 ps. Clock figures on guides do not predict the
  routed tree.
- The repair on the second global route is not monotonic: gate clones and
  buffer removals made the worst slack jump (r7bi, r7d), a second round
  went from -32.6 to -305.3 ps (r7d), and the result differs between 6
  and 14 threads; the full global route after the round cost 0.2 ps
  (r8b) to 49.9 ps (r8 with cloning).
- `repair_timing -sequence vt_swap` also sized cells up (r8b: 5 overlaps);
  the legalization after it set back the orientation of flipped cells
  (+1.1% HPWL in r8).
- The first global route of repairs with equal figures read -166.4 ps
  (r7c) and -121.1 ps (r8); cause not traced.
- The worst SPEF endpoint of r8 (`u_rx.completion_function[3]`, -28.9 ps)
  read +275.9 ps on the global route's guides; cause not traced.
- A design repaired on one global route loses 24 to 54 ps on its next
  global route (r7: -51.4 to -75.8 ps; grtx: -72.6 to -126.5 ps): the
  route of the repaired design differs from the guides it was repaired on.
- The gate-chain tree gives each part gate a load on its enable net (an
  OR3x1 into 10 part gates, 53.4 fF, before repair) and puts up to 14
  cells outside the common clock path between gated and ungated flops;
  the effect of OCV derates there is not measured.
- Placement-stage and tree-stage clock figures do not hold on the global
  route for any tree so far (r7c: 347.7 / 53.4 ps placed, 382.1 / 88.8 ps
  on a global route).
- The cell count is about twice the first plan's 48,000 at every `NUM_VF`
  (`runs/size.rst`): the 512-bit pipeline registers and the enable
  multiplexers of ASAP7 flops, which have no enable. The plan now says
  about 108,000 at `NUM_VF` = 32; the locked ceiling holds.
- The bound on a buffered completion's wait (1,000 cycles with `qe_rx`
  ready) holds only while `pcie_rx` sends the rest of an open request TLP
  without long gaps: the open TLP holds the merge and the drain hold waits
  for its `eop`. A scratch run with 1,200 idle edges inside a TLP waited
  1,205 cycles. The interface sets no limit on such gaps; the bench does
  not check them.
- The drain hold takes `pcie_rx_ready` low after back-pressure until the
  backlog is drained (up to about 600 cycles); at full load from an empty
  buffer it never sets.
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
- One mutant survives (ci5): `rtl/cplbuf.sv:180`, `!head_ready[g]`
  inverted in the drain queue's pop. A ready head without a merge slot is
  popped unread and picked again about 4 edges later; completions leave
  in any order and the wait bound holds (bench runs with the mutant: worst
  waits equal or lower). Reasoned and simulated, not proved.
- The new grid's M6 straps over the tag SRAM stack leave M6, the only
  horizontal layer there, short of tracks: the placement-stage route
  estimate had 295 overflow in those gcells, and run r3's first global
  route needed 17 extra iterations to reach 0.
- Setup repair after the tree took 4,417 s in run r3 (1,832 s on a59baa2),
  and its hold repair added 14,547 buffers.
- A whole sign-off run took 1 h 27 min at `-j 14` (signoff5), most of
  it in `rtl`, `ir`, the timing audits and `routing`.
- Slew repair on the first global route's guides does not hold: the
  second global route read -460.2 ps where the repaired design read
  -295.3 ps on the old guides, and signoff5 found 843 slew misses; single
  BUFx2 stages drive nets of 50 to 68 fF.
- `flow/supply_patch.tcl` leaves an empty special wire on every global
  route; `flow/final.tcl` removes it before the DEF (c723d73).

## Building and testing

Tools: OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus, KLayout,
ORFS in `$FLOW_HOME` with the asap7 platform, and the machine's `signoff`
command, which is the project's sign-off. `make model` also needs Debian's
`rumur`, which its target installs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, synthesis, floorplan and global placement, `signoff run --early` on that database, floorplan and scan-setting check and its self-test, the detailed-route gate's self-test (`tests/route_gate/selftest.sh`: one good and four bad global-route reports) |
| `make bench` | the 12 bench runs in Verilator, outside sign-off (a run may name several tests, comma-separated; each starts from a fresh model, reset and configuration) |
| `make four-state` | four-state Icarus run (`tests/four_state/`): two FLRs scrubbed and released under traffic; fails on any X or Z control output after reset |
| `make synth` | ORFS synthesis at WC into `build/synth` |
| `make floorplan place` | the project's floorplan and placement stages |
| `make scan cts repair` | scan chains, clock tree with the chains stitched again (`build/cts/chains.tsv`), timing repair after the tree (hold buffers reported) |
| `make cts CLOCK_TREE_SCRIPT=flow/cts_chains.tcl` | the gate-chain clock tree (`doc/clocking.rst`, `runs/cts_trials3_r6.rst`), opt-in |
| `scripts/equiv_pick.sh`, `scripts/equiv_module.sh MODULE COMMIT` | proofs that a restructured RTL block equals its earlier form (`EQUIV PASS` / `EQUIV FAIL`) |
| `make route` | global route, repair on its parasitics (slew, hold, setup by sizing, hold again), second global route, then the detailed-route gate (`flow/route_gate.sh`: overflow 0, setup within 30 ps; `ROUTE_GATE=0` overrides it for a trial), detailed route, fill (`doc/closure.rst`) |
| `make eco` | timing ECO on the routed database and its SPEF (`flow/eco.tcl`: shift, func, shift sessions), its incremental route (`flow/eco_route.tcl`, `ECO_ROUTE_FULL=0` by default: the touched nets and the nets whose wires land off an access point; about 26 GB; `ECO_ROUTE_FULL=1` routes every net again) |
| `make finish` | the Vt-swap ECO (`flow/eco_vt.tcl`), the second, third and fourth ECO rounds (`build/eco2`, `build/eco3`, `build/eco4`: the PLL control patches `flow/eco_patch.tcl` and `flow/eco_patch_reset.tcl`, each followed by the ECO sessions, route and Vt swaps again; `ECO_ROUNDS=1`, `2` or `3` stops earlier), then the final database, SPEF and GDS; `FINAL_SOURCE_ODB=build/route/okabena_flr.odb` takes the routed database without the ECO |
| `make own-checks OWN_CHECK_KEEP="files"` | the own checks, with `-o` on the named files in their sub-make (a run continued with `make -o` names the same files) |
| `make views views-check` | hand-off views (abstract LEF, Liberty at SS, TT and FF with the core interface on a model clock at `ref_clk`, copies of GDS, netlist, SPEF, SDC) and the own check of their pins and arcs |
| `make views-arcs` | the worst setup, hold and clock-to-output arc of each interface in the three models (`scripts/view_arcs.py`, written to `build/views/arcs.txt`) |
| `make signoff` | every stage to GDS, then `signoff run` whole with `--record` (writes `runs/signoff.csv`), beside it `make own-checks` |
| `make signoff SIGNOFF_RECORD=--release` | the same with the release bars instead: nothing open, figures within the committed record (the record must come from a run of its own first) |
| `make own-checks` | the project's own checks on `build/final`: clock report, scan flush, VDDA/VSSA drop, layout figures, hand-off views and their check, four-state run |
| `make clock_report CLOCK_REPORT_ODB=... CLOCK_REPORT_SPEF=...` | insertion, skew and export latency at SS, TT and FF (`CLOCK_REPORT_GRT=1`: on a global route's guides) |
| `make scan_flush SCAN_FLUSH_NETLIST=...` | every scan chain shifted and compared on a netlist |
| `make analog-ir analog-ir-selftest` | VDDA and VSSA drop against 2%, and its bad input |
| `make layout-figures` | utilization, cell count and SLVT share of the final database; fails on an SLVT share over 28% or an unread figure |
| `make layout-figures-selftest LAYOUT_FIGURES_ODB=...` | the layout-figures check on a database (must pass) and on three bad inputs made from it (40% SLVT, no core area, not a database; must fail) |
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
