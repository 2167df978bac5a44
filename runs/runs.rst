Runs
====

Every run that placed, timed or signed off the design, in order. Slack is
setup at the SS corner in ``func`` (hold is not repaired before the clock
tree). "GR overflow" is the global-route estimate after placement.

.. list-table::
   :header-rows: 1

   * - Run (folder under build/)
     - Commit of the RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - GR overflow
     - DRC
     - Cells / area
   * - synth (first)
     - 7a0a74d, ``NUM_VF`` 64
     - synthesis
     - -0.228
     - -7.8
     - -0.015
     - 
     - 
     - 105,617 / 28,458 um2
   * - size32, size128
     - 7a0a74d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 97,413 and 120,603 (runs/size.rst)
   * - place (first)
     - 7a0a74d, ``NUM_VF`` 64
     - placement
     - -0.807
     - -1,223
     - 
     - 394
     - 
     - 119,625 / 53.75%
   * - scan, cts (first)
     - 7a0a74d
     - clock tree, repair stopped
     - -0.569 (stopped)
     - 
     - 
     - 
     - 
     - insertion 430 ps, skew 131 ps (SS)
   * - trial
     - 0c09135, ``NUM_VF`` 32
     - placement
     - -0.537
     - -1,122
     - 
     - 
     - 
     - 110,443 / 53.59%
   * - trial2
     - 7f92bb9
     - placement, repair stopped
     - -1.496 at start
     - 
     - 
     - 
     - 
     - ABC buffers removed: reverted
   * - rtl_a4/pd
     - a59baa2
     - placement
     - -0.393
     - -432.7
     - 
     - 
     - 
     - 107,320 at synthesis
   * - place
     - a59baa2
     - placement
     - -0.020
     - -0.129
     - 
     - 147
     - 
     - 120,999 / 53.69%
   * - rtl_a5/pd
     - a59baa2 + patch, not committed
     - placement
     - -0.177
     - -231.7
     - 
     - 
     - 
     - 134,338 / 53.45%
   * - scan, cts (a59baa2)
     - a59baa2
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - insertion 410.5 ps, skew 101.3 ps, exports 155.6 / 160.8 ps (SS)
   * - so_func
     - 7f92bb9
     - sign-off: lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - bench 12/12, coverage pass, mutants 21/30
   * - ci_clone (.ci/run)
     - ce309c9, fix fddc87d
     - CI: sign-off groups, global placement, early, floorplan check
     - 
     - 
     - 
     - 
     - 
     - all pass after fddc87d
   * - bench2/so
     - a59baa2 + bench c2f9daa
     - sign-off: lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - bench 12/12, coverage pass, mutants 27/30 and 20/20

   * - repair
     - a59baa2
     - timing repair after the tree (placement parasitics)
     - -0.082
     - -1.1
     - -0.063 (FF)
     - 
     - 
     - 139,137 / 59.65%
   * - groute1
     - a59baa2
     - first global route
     - -0.676
     - -291.7
     - 
     - 0
     - 
     - 
   * - grt_repair (stopped)
     - a59baa2
     - repair on global-route parasitics, stopped in hold repair
     - -0.050
     - -2.75
     - -0.113 (FF)
     - 
     - 
     - 
   * - route1 (build/route, build/final)
     - a59baa2
     - detailed route of groute1, fill, final database, GDS
     - sign-off
     - sign-off
     - sign-off
     - 0
     - 0 router violations
     - 131,642 (taps and fillers out) / 59.65%
   * - signoff (build/signoff/okabena_flr)
     - a59baa2
     - ``signoff run`` on route1
     - see README
     - 
     - 
     - 
     - 
     - 
   * - cts_trials2 (scratch folder)
     - a59baa2
     - 12 clock-tree trials on the scan database
     - 
     - 
     - 
     - 
     - 
     - best 393.6 ps insertion, 89.4 ps skew (SS, placement)
   * - eco1, eco2 (build/eco, build/eco2)
     - a59baa2
     - timing ECO repair on route1's SPEF; route stopped (DRT-1231)
     - -0.080 (flow STA)
     - -2.60
     - +0.010
     - 0
     - not routed
     - 8,896 / 8,215 cells changed
   * - final2 (build/final)
     - a59baa2
     - route1 written again with names without brackets; SPEF, GDS
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff2 (build/signoff/okabena_flr)
     - a59baa2
     - whole ``signoff run`` on final2
     - -0.777
     - -344.4
     - -0.103
     - 
     - pass
     - 
   * - signoff3 (build/signoff/okabena_flr)
     - a59baa2
     - whole ``signoff run`` on final2 again; killed after 2 h 50 min
     - 
     - 
     - 
     - 
     - pass
     - exceptions, constrained, clocks, sdc, routing, goals, levels not printed
   * - synth_fix (/var/cache/okabena/synth_fix)
     - a59baa2
     - synthesis with memories mapped first (``runs/synth_names_fix.rst``)
     - 
     - 
     - 
     - 
     - 
     - every flop name an RTL name
   * - cts_fold (/var/cache/okabena/cts_fold)
     - a59baa2
     - tree t11 folded into ``flow/cts.tcl`` (``runs/cts_fold.rst``)
     - 
     - 
     - 
     - 
     - 
     - insertion 393.6 ps, skew 89.4 ps (SS, placement)
   * - ir_grid (/var/cache/okabena/ir_grid)
     - a59baa2
     - grid trials, own IR estimate (``runs/ir_grid_trials.rst``)
     - 
     - 
     - 
     - 
     - 
     - VDD 16.71 mV, VSS 13.50 mV (final2: 36.5 / 30.8 mV in sign-off)
   * - eco3, final3 (build/eco, build/final)
     - a59baa2
     - eco2's repair routed again whole, final database, GDS (``runs/eco3_a59baa2.rst``)
     - -0.065 (clock report, own 1 ns clock)
     - 
     - 
     - 0
     - 0 router violations
     - 146,897 std cells, 61.03%
   * - signoff4 (build/signoff_final3)
     - a59baa2
     - whole ``signoff run`` on final3; killed after ``corners`` (``runs/signoff_final3.rst``)
     - -0.166
     - -20.88
     - -0.049 (shift, SS)
     - 
     - pass
     - slew 386 pins at SS; capacitance pass
   * - r2 (/var/cache/okabena/build_r2)
     - a59baa2
     - every stage with the flow changes after final3; killed in placement
     - 
     - 
     - 
     - 
     - 
     - floorplan with the new grid, tie cells per load (520 TIEHI, 338 TIELO)
   * - r3 (/var/cache/okabena/build)
     - 3990c25
     - every stage to the first global route; repair on its parasitics; detailed route stopped (``runs/r3_3990c25.rst``)
     - -0.400 (global route)
     - -83.48
     - -0.055 (FF, repair)
     - 0
     - 
     - 121,918 at placement / 53.64%
   * - ci4 (/var/cache/okabena/ci4)
     - 655d093
     - sign-off: lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - bench 12/12, coverage 98.4% / 98.2%, mutants 29/30 and 20/20
   * - r4 (/var/cache/okabena/build, first as build_r4)
     - 655d093
     - every stage from the fixed RTL to GDS: repair on the first global route's parasitics (no setup repair), second global route, detailed route, final (``runs/r4_655d093.rst``)
     - -0.460 (second global route; first -0.431; repair -0.065)
     - -71.24
     - +0.005 (FF, repair on the first global route)
     - 0
     - 0 router violations
     - 141,944 std cells / 60.07% (final)
   * - signoff5 (build/signoff/okabena_flr)
     - 655d093
     - whole sign-off run on r4's final database (``runs/signoff_r4.rst``)
     - -0.563 (SS), -0.269 (TT), -0.107 (FF)
     - -85.57
     - -0.039 (FF, func), -0.060 (SS, shift)
     - 
     - drc, lvs: GDS lacked 2,708,446 shapes (stream fault, fixed in c723d73)
     - slew 843 pins at SS; capacitance 3 pins
   * - signoff6 (build/signoff/okabena_flr)
     - 655d093
     - whole sign-off run on r4's routed database with the fixed final stage's GDS (``runs/signoff_r4.rst``)
     - -0.563 (SS)
     - -85.57
     - -0.039 (FF, func), -0.060 (SS, shift)
     - 
     - drc, lvs pass
     - stopped before its verdict (in ir and routing) at the landing
   * - probe_gds (/var/cache/okabena/probe_gds)
     - 655d093
     - ``signoff run --only drc,lvs`` on r4's routed database and the GDS of the fixed final stage (scratch copy of the configuration, files only changed)
     - 
     - 
     - 
     - 
     - lvs pass
     - 
   * - r5a (/var/cache/okabena/build_r5a)
     - 1cfbbfd
     - trial of the first RTL drop: flow before the issue-11 flow changes (no cross channels, old synthesis), placement, tree, repair (placement parasitics; still in setup repair at the landing)
     - -0.159 (placed)
     - -90.5 (placed)
     - 
     - 266 (placement estimate)
     - 
     - 122,166 cells, 53.70%
   * - r5 (/var/cache/okabena/build_r5)
     - 7e17709
     - the issue-11 RTL drop and flow: synthesis, floorplan (fixed outline, cross channels), placement, scan, tree (chains stitched again), repair; first global route (overflow 0, -253.1 ps at SS); repair on the global route stopped by the machine's shutdown at about 560 of 600 setup iterations (-138.8 ps), build folder lost (``runs/r5_7e17709.rst``)
     - -0.277 (placed)
     - -197.1 (placed)
     - 
     - 9 (placement estimate)
     - 
     - 122,863 cells, 53.82% placed
   * - ci5 (/var/cache/okabena/ci5)
     - 7e17709 (efb909d)
     - ``bash .ci/run`` on a clean clone, empty HOME: ``make ci`` 5 of 5 passed (bench, coverage, mutants 29 of 30 / 20 of 20, early sign-off, floorplan check and self-test)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco4 (/var/cache/okabena/eco_inc)
     - 655d093
     - incremental ECO route of r4's ECO (``runs/eco4_655d093.rst``): cause of DRT-1231 found; stopped in the first pass at 23.7 GB
     - 
     - 
     - 
     - 
     - 
     - 
   * - correlation (/var/cache/okabena/correlation), probe_grtsetup
     - 655d093
     - r4's routed netlist under placement, global-route and SPEF parasitics (``runs/correlation_r4.rst``); bounded setup repair on r4's first global route with the fitted capacitance (-268.8 to -114.8 ps, stopped after 1,090 iterations)
     - -0.145 / -0.460 / -0.563
     - -31.48 / -87.62 / -91.22
     - 
     - 
     - 
     - 
   * - clock_r5 trials (/var/cache/okabena/clockwork)
     - 655d093
     - trees and chain orders on r4's scan database, judged on the global route (``runs/clock_r5.rst``)
     - 
     - 
     - -0.125 (FF, before repair, rt2)
     - 0
     - 
     - 
   * - r6 (/var/cache/okabena/build_r6n)
     - 33edb50
     - synthesis to the second global route on the new machine; repair on the global route with hold last (``runs/r6_33edb50.rst``)
     - -0.104 (placed), -0.1863 (second GR)
     - -32.1 (placed), -69.57 (second GR)
     - +0.005 (FF, grt_repair)
     - 67 (placement estimate); 0 (GR)
     - 
     - 123,454 cells, 53.98% placed
   * - r5b (/var/cache/okabena/build_r6)
     - 7e17709 (flow 31ef7b7)
     - r5 again on the new machine to the tree, for the clock path probe (``runs/r6_33edb50.rst``)
     - -0.277 (placed)
     - -197.1 (placed)
     - 
     - 
     - 
     - 122,863 cells
   * - grtx (/var/cache/okabena/grtx)
     - 33edb50
     - trial: r6's repair on the global route with hold first, then its second global route (``runs/r6_33edb50.rst``)
     - -0.1265 (second GR)
     - -56.32 (second GR)
     - -0.0116 (FF)
     - 0
     - 
     - 
   * - r7 (/var/cache/okabena/build_r7)
     - 87411f5
     - synthesis to the second global route; repair on the global route in both orders (``runs/r7_87411f5.rst``)
     - -0.077 (placed), -0.0758 (second GR, hold first)
     - -10.4 (placed), -32.71 (second GR)
     - +0.005 (FF, grt_repair2)
     - 1 (placement estimate); 0 (GR)
     - 
     - 124,101 cells, 54.08% placed
   * - r7b (/var/cache/okabena/build_r7b)
     - 87411f5
     - r7's scan database, gate-chain tree t6, repair, first global route, repair on it (``runs/r7_87411f5.rst``)
     - -0.0258 (repair), -0.1319 (first GR)
     - -2.4 (repair), -41.27 (first GR)
     - +0.0037 (FF, repair)
     - 0 (GR)
     - 
     - 
   * - r7c (/var/cache/okabena/build_r7c)
     - 87411f5
     - r7's scan database, gate-chain tree t8, repair (``runs/r7_87411f5.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ctsx t1 to t8 (/var/cache/okabena/ctsx)
     - 33edb50
     - clock-tree trials on r6's scan database, judged on the placement estimate and global route (``runs/cts_trials3_r6.rst``)
     - 
     - 
     - 
     - 0 (GR)
     - 
     - 
   * - r7c completed (build_r7c)
     - 87411f5
     - repair, first global route, repair on it, second global route without repair (``runs/r8_87411f5.rst``)
     - -0.0662 (repair), -0.1664 (first GR), -0.1031 (second GR)
     - -31.4, -52.45, -3.01
     - +0.0059 (repair)
     - 0 (GR)
     - 
     - 8,428 hold buffers
   * - r7bi, r7ci (probes)
     - 87411f5
     - second global route with repair on its guides, on r7b's and r7c's repair (``runs/r8_87411f5.rst``)
     - r7bi -0.0549, r7ci -0.0344
     - -34.94, -2.33
     - r7ci -0.0162 (GR)
     - 0 (GR)
     - 
     - 
   * - r7d (build_r7d)
     - 87411f5
     - r7ci's stage with two rounds, 14 threads (``runs/r8_87411f5.rst``)
     - -0.0326 (round 1), -0.3053 (round 2)
     - -2.19, -41.88
     - -0.0522 (GR)
     - 0 (GR)
     - 
     - 
   * - r7e
     - 87411f5
     - detailed route of r7ci, cut off by the machine's shutdown (``runs/r8_87411f5.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r8 (/var/cache/okabena/build_main)
     - 87411f5
     - every stage from synthesis, detailed route, final, whole sign-off signoff_r8 (``runs/r8_87411f5.rst``)
     - -0.0135 (second GR), -0.0289 (sign-off, SS)
     - -0.05 (second GR), -0.25 (sign-off)
     - -0.0068 func FF, -0.0470 shift SS (sign-off)
     - 0 (GR)
     - 0 (router); drc pass
     - 139,746 std cells, 60.71%, SLVT 11.45%
   * - r8b, r8c (trials)
     - 87411f5
     - second global route of r8's repair: no cloning and Vt swaps (r8b), plus critical nets 5% (r8c) (``runs/r8_87411f5.rst``)
     - r8b -0.0135, r8c -0.0231
     - -0.05, -0.40
     - r8b +0.0018, r8c -0.0249 (GR)
     - 0 (GR)
     - 
     - 
   * - r9 (/var/cache/okabena/build_r9)
     - 87411f5
     - r8's scan database, tree stage of cf93342: tree, repair, both global routes (gate PASS, ``runs/r8_87411f5.rst``); detailed route 0 violations, final, signoff_r9 stopped in ``routing`` (``runs/r9_87411f5.rst``)
     - -0.0102 (second GR), -0.0233 (sign-off, SS)
     - -0.03 (second GR), -0.28 (sign-off)
     - -0.0091 func FF, -0.0697 shift SS (sign-off)
     - 0 (GR)
     - 0 (router); drc pass
     - 
   * - r9e (/var/cache/okabena/build_r9e)
     - 87411f5
     - timing ECO of r9's routed database (three sessions), incremental ECO route, Vt-swap ECO, final; signoff_r9e stopped after 22 min (``runs/r9_87411f5.rst``)
     - -0.0083 (sign-off, SS)
     - -0.23 (sign-off)
     - -0.0155 shift FF (sign-off)
     - 
     - 0 (ECO router); drc pass
     - 
   * - r9f (/var/cache/okabena/build_r9f)
     - 87411f5
     - r9e's routed ECO database with the Vt-swap ECO of ea7d345 (func, then shift), final, whole sign-off signoff_r9f and the own checks (``runs/r9_87411f5.rst``)
     - +0.0028 (sign-off, SS)
     - 0 (sign-off)
     - +0.0001 func FF; -0.0155 shift FF (sign-off)
     - 
     - 0 (ECO router); drc and lvs pass
     - 141,177 std cells, 61.01%, SLVT 12.26%
   * - r9g (/var/cache/okabena/build_a)
     - 87411f5
     - r9's routed database through the ECO chain of b075727, final, whole sign-off signoff_r9g (``runs/r9g_b075727.rst``)
     - +0.0029 (sign-off, SS)
     - 0 (sign-off)
     - +0.0042 shift FF (sign-off)
     - 
     - 0 (ECO router)
     - 
   * - rel1 (/var/cache/okabena/build_rel)
     - 87411f5
     - every stage from a clean checkout of b075727 on an empty build folder, ``make signoff``; whole sign-off signoff_rel1: SIGNOFF FAIL, 28 passed (``runs/rel1_b075727.rst``)
     - -0.000019 (sign-off, SS)
     - 1 endpoint (sign-off)
     - +0.0060 FF (sign-off)
     - 0 (both global routes)
     - 0 (router and ECO router); drc and lvs pass
     - 141,237 std cells, 61.02%, SLVT 11.10%
   * - rel2 (/var/cache/okabena/build_rel)
     - 87411f5
     - rel1's stages to the ECO route, ``make signoff`` at abc8cf1 (Vt-swap ECO with the clock leaf step, final, views); whole sign-off signoff_rel2: SIGNOFF PASS, 29 passed (``runs/rel2_abc8cf1.rst``)
     - +0.0031 (sign-off, SS)
     - 0 (sign-off)
     - +0.0060 FF (sign-off)
     - 0 (rel1)
     - 0 (rel1's routers); drc and lvs pass
     - 141,237 std cells, 61.02%, SLVT 11.10%
   * - release1 (/var/cache/okabena/build_rel, signoff_release)
     - 87411f5
     - ``signoff run --release`` at 8d4ee38 on rel2's build: SIGNOFF PASS, 30 passed, record 21 of 21 (``runs/rel2_abc8cf1.rst``, ``runs/signoff_release1/``)
     - +0.0031 (sign-off, SS)
     - 0 (sign-off)
     - +0.0060 FF (sign-off)
     - 
     - 0; drc and lvs pass
     - 141,237 std cells
   * - rel3 (/var/cache/okabena/build_rel3)
     - 87411f5
     - every stage from a clean checkout of abc8cf1 on an empty build folder, ``make signoff SIGNOFF_RECORD=--release``; stopped in sign-off at the landing (``runs/rel3_abc8cf1.rst``)
     - -0.0011 (Vt-swap ECO's reading, SS)
     - 
     - +0.0047 func (stage)
     - 0 (both global routes)
     - 0 (router and ECO router)
     - 141,273 std cells, 61.03%, SLVT 11.26%; own clock report 355.0 ps at SS (miss)
   * - rel4 (/var/cache/okabena/build_rel4)
     - 87411f5
     - every stage from a clean checkout on an empty build folder (305a57a to repair, 100cd10 and 15208f4 after), ``make signoff SIGNOFF_RECORD=--release``; stopped in detailed routing at stop 18's landing, continued by ``make`` at 3135419 (same flow files as 15208f4): detailed route 0 violations (2 h 43 min), ECO sessions, ECO route 0 violations, Vt-swap ECO func session at -60.8 ps at SS, stopped there at the landing of 24 Dec (``runs/rel4_100cd10.rst``)
     - -0.0164 (second global route, worst of SS and FF)
     - -0.06
     - -0.0070 (second global route)
     - 0 (both global routes)
     - 
     - 
   * - t7 (/var/cache/okabena/build_t7)
     - 87411f5
     - trial: ``make repair`` at 9066d9f with the port budgets of 72ec478 (neighbours' register clock); ready ports' paths worst (``runs/rel5_d9e22c2.rst``)
     - -0.0887 (repair, legalized)
     - -124.5
     - +0.0058
     - 
     - 
     - 9,920 hold buffers
   * - rel5 (/var/cache/okabena/build_rel5)
     - d9e22c2
     - every stage from an empty build folder, ``make signoff``; first start at 7ed051d stopped in the tree stage; continued at c6a5830 from the repair (neighbour's tree scaled at FF, ``ref_clk`` branch): detailed route 0 violations, first ECO round, GDS; signoff_rel5 SIGNOFF FAIL, 25 passed (gatesim, slack, clocks, electrical); second ECO round at ee7c8dc in ``build/eco2`` (``runs/rel5_d9e22c2.rst``)
     - +0.0024 (signoff_rel5, SS)
     - 0.00
     - -0.0206 (signoff_rel5, FF)
     - 0 (both global routes)
     - 
     - 100,995 cells at synthesis; 125,962 placed (sign-off); 60.03%
   * - signoff_rel5
     - d9e22c2
     - ``signoff run ... -j 8 --record`` on rel5's final database (first ECO round): SIGNOFF FAIL, 25 passed; items ``runs/signoff_rel5/items.txt``
     - +0.0024
     - 0.00
     - -0.0206
     - 
     - 
     - power 190.4 mW; IR 2.33%
   * - signoff_eco2
     - d9e22c2
     - ``signoff run ... -j 12 --only slack,electrical`` on the second ECO round's final database (``/work/t8``): electrical 13 of 13, slack 44 of 45 (hold in shift -4.2 ps at FF, 3 endpoints)
     - +0.0059
     - 0.00
     - -0.0042
     - 
     - 
     - 
   * - so_xc, so_xc2 (/var/cache/okabena/so_xc, so_xc2)
     - 8ada353; 1beb106
     - ``signoff run --only crossings,equiv,rtl,gatesim,structure`` on the final stage of the PLL patch alone on eco2's database (``/work/xc``): so_xc gatesim 23 of 24 (``+test=scan_mode``: "FBDIV 63 -> 10 ... not at a REFCLK edge"), the rest pass; so_xc2 5 of 5 (``runs/rel6_1beb106.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel6 (/var/cache/okabena/build_rel6)
     - 1beb106
     - rel5's build folder copied; ``make synth`` at 1beb106; third ECO round (``build/eco3``, flow of 08bb4a1): PLL control patch, shift / func / shift sessions, ECO route 0 violations, Vt swaps (+4.4 ps at SS); final stage, GDS; own checks 6 of 6 (``runs/rel6_1beb106.rst``)
     - +0.0044 (signoff_rel6, SS)
     - 0.00
     - +0.0080 (signoff_rel6, FF)
     - 0 (rel5)
     - 0
     - 101,244 cells at synthesis; 126,100 placed (sign-off); 60.06%
   * - signoff_rel6
     - 1beb106
     - ``signoff run ... -j 8 --record`` on rel6's final database: SIGNOFF PASS, 29 passed; items ``runs/signoff_rel6/items.txt``; record ``runs/signoff.csv``
     - +0.0044
     - 0.00
     - +0.0080
     - 
     - 0
     - power 190.4 mW; IR 2.33%
   * - release_rel6
     - 1beb106
     - ``signoff run ... --release -j 8`` on rel6's final database at 266aa8a: SIGNOFF PASS, 30 passed, record 21 of 21; items ``runs/signoff_rel6/items_release.txt``
     - +0.0044
     - 0.00
     - +0.0080
     - 
     - 0
     - power 190.4 mW
   * - so_xc3 (/var/cache/okabena/so_xc3)
     - 4a15474
     - ``signoff run --only crossings,equiv,rtl,gatesim,structure`` on the final stage of the rst_n patch alone on eco3's database (``/work/xc``): first patch (1a5da31) gatesim could not build the netlist (a cell and a net of one name); patch of c8bba72: 5 of 5 (``runs/rel7_c8bba72.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel7 (/var/cache/okabena/build_rel7)
     - 4a15474
     - rel6's build folder copied; ``make synth`` at 4a15474; fourth ECO round (``build/eco4``, flow of c8bba72): rst_n patch, shift / func / shift sessions, ECO route 0 violations, Vt swaps (+9.0 ps at SS); final stage, GDS; own checks 6 of 6 (``runs/rel7_c8bba72.rst``)
     - +0.0090 (signoff_rel7, SS)
     - 0.00
     - +0.0057 (signoff_rel7, FF, shift)
     - 0 (rel5)
     - 0
     - 101,299 cells at synthesis; 60.07%
   * - signoff_rel7
     - 4a15474
     - ``signoff run ... -j 8 --record`` on rel7's final database: SIGNOFF PASS, 29 passed; items ``runs/signoff_rel7/items.txt``; record ``runs/signoff.csv``
     - +0.0090
     - 0.00
     - +0.0057
     - 
     - 0
     - power 183.6 mW; IR 2.23%
   * - ci26
     - 4a15474
     - ``bash .ci/run`` on a clean clone of f81914b, empty HOME: ``make ci`` 7 of 7 (bench with the reset-value reads of issue 35)
     - 
     - 
     - 
     - 
     - 
     - 
   * - so_i35 (/var/cache/okabena/build_main/ci/signoff)
     - 4a15474
     - ``make signoff-ci`` (``signoff run --only lock,design,bench,coverage,mutants -j 12``) at fdca56a, bench with the reset-value reads of issue 35: 5 passed; bench 17 of 17, lines 99.47%, branches 99.19%, mutants 30 of 30, control 19 of 20 (``runs/issue35_excerpts/``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci25
     - 4a15474
     - ``bash .ci/run`` on a clean clone of 4330942, empty HOME: ``make ci`` 7 of 7
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_rel7
     - 4a15474
     - ``signoff run ... --release -j 8`` on rel7's final database at ff90274: SIGNOFF PASS, 30 passed, record 21 of 21; items ``runs/signoff_rel7/items_release.txt``
     - +0.0090
     - 0.00
     - +0.0057
     - 
     - 0
     - power 183.6 mW
   * - ci24
     - 4a15474
     - ``bash .ci/run`` on a clean clone of 069a929, empty HOME: ``make ci`` 7 of 7 (beside the release run release_rel7)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci23
     - 4a15474
     - ``bash .ci/run`` on a clean clone of 4e8ca29, empty HOME: ``make ci`` 7 of 7 (beside the fourth ECO round)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci22
     - 1beb106
     - ``bash .ci/run`` on a clean clone of 266aa8a, empty HOME: ``make ci`` 7 of 7 (beside the release run release_rel6)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci21
     - 1beb106
     - ``bash .ci/run`` on a clean clone of 78d601e, empty HOME: ``make ci`` 7 of 7 (beside signoff_rel6)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci20
     - d9e22c2
     - ``bash .ci/run`` on a clean clone of c62ffcd, empty HOME: ``make ci`` 7 of 7
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci19
     - d9e22c2
     - ``bash .ci/run`` on a clean clone of 9a7a391, empty HOME: ``make ci`` 7 of 7 (beside rel5)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci18
     - d9e22c2
     - ``bash .ci/run`` on a clean clone of 5cc6d2e, empty HOME: ``make ci`` 7 of 7 (with the four-state check; beside rel5)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci16
     - 87411f5
     - ``bash .ci/run`` on a clean clone of 06b60e0, empty HOME: ``make ci`` 6 of 6 (40 min beside rel4)
     - 
     - 
     - 
     - 
     - 
   * - ci17
     - 87411f5
     - ``bash .ci/run`` (niced) on a clean clone of 3293a3b, empty HOME: ``make ci`` 6 of 6 (beside rel4's detailed route)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci9
     - 87411f5
     - ``bash .ci/run`` on a clean clone of ba1a2ce, empty HOME: ``make ci`` 6 of 6
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_rtl1, ci_rtl2, ci7, ci8
     - 33edb50, 87411f5
     - sign-off lock, design, bench, coverage, mutants 5 of 5 (ci_rtl1 on 33edb50, ci_rtl2 on 87411f5); ``bash .ci/run`` on clean clones with empty HOME: ``make ci`` 5 of 5 on 4bef4c3 (ci7) and on c629756 (ci8, 10 min)
     - 
     - 
     - 
     - 
     - 
     - 

Records of the runs that decided something: ``runs/size.rst`` (``NUM_VF``),
``runs/trial1_placed_paths.rst`` (placed paths that synthesis hid),
``runs/trial2_buffer_removal.rst`` (ABC buffers kept),
``runs/place_a59baa2.rst`` (the placement of record),
``runs/rtl_a5_rejected.rst`` (second pipelining round not taken),
``runs/cts_a59baa2.rst`` (clock tree trial),
``runs/cts_trials_a59baa2.rst`` (two more trees),
``runs/route_a59baa2.rst`` (repair, routing and the final database),
``runs/cts_trials2_a59baa2.rst`` (twelve more trees),
``runs/eco1_a59baa2.rst`` (timing ECO),
``runs/rtl_check_a59baa2.rst`` (sign-off's ``rtl`` failure traced),
``runs/signoff_final2.rst`` (the whole sign-off run on final2),
``runs/eco3_a59baa2.rst`` (the ECO routed again, final3),
``runs/signoff_final3.rst`` (the sign-off run on final3, stopped),
``runs/r3_3990c25.rst`` (the new flow's first run, a trial),
``runs/r4_655d093.rst`` (the fixed RTL to GDS),
``runs/signoff_r4.rst`` (the whole sign-off run on r4, signoff5),
``runs/correlation_r4.rst`` (placement, global route and SPEF on one
netlist), ``runs/rtl_names_655d093.rst`` (register names kept through
synthesis), ``runs/clock_r5.rst`` (gated branches and chains after the
tree), ``runs/eco4_655d093.rst`` (incremental ECO route, DRT-1231),
``runs/r5_7e17709.rst`` (the issue-11 RTL drop and flow),
``runs/r6_33edb50.rst`` and ``runs/r7_87411f5.rst`` (the RTL of the worst
placed paths, the global-route repair order, the gate-chain tree on r7),
``runs/cts_trials3_r6.rst`` (clock trials t1 to t8),
``runs/r8_87411f5.rst`` (repair on the second global route, the first
routed run of 87411f5, the tree-stage defect), ``runs/correlation_r8.rst``
(the correlation table after the fixes).,
``runs/r9g_b075727.rst`` (r9's routed database through the ECO chain of
b075727, signoff_r9g), ``runs/rel1_b075727.rst`` (every stage from a clean
checkout of b075727, signoff_rel1), ``runs/rel2_abc8cf1.rst`` (the
Vt-swap ECO of abc8cf1 on rel1's build, signoff_rel2: SIGNOFF PASS;
the release run release1), ``runs/rel3_abc8cf1.rst`` (every stage from a
clean checkout of abc8cf1; not repeatable from the second global route),
``runs/rel4_100cd10.rst`` (every stage from a clean checkout at the flow
of 15208f4, continued over three sessions, in progress at the landing
of 24 Dec; the repeat probes),
``runs/rel5_d9e22c2.rst`` (the first layout of issue 24's RTL and
constraints, and trial t7), ``runs/rel6_1beb106.rst`` (rel5's layout with
the PLL control patch, signoff_rel6: SIGNOFF PASS).
