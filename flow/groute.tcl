# GLOBAL ROUTE
# Reads the repaired database (build/repair/okabena_flr.odb), patches and
# connects the supplies, routes it globally on M2 to M7 (M1 holds the cell
# pins and rails; the PLL's M1-M7 blockage keeps signals off it) and writes
# build/route/okabena_flr_grt.odb with the guides. Stops unless the global
# route has no overflow (or ROUTE_ALLOW_OVERFLOW is 1).

set input_odb $::env(ROUTE_INPUT_ODB)
set output_dir $::env(ROUTE_OUTPUT_DIR)
set sdc $::env(ROUTE_SDC)
set threads $::env(ROUTE_THREADS)
set_thread_count $threads

# ROUTE_INCR_REPAIR = 1 (the second global route): after the global route,
# setup at SS with buffering and hold at FF are repaired on the guides, and
# the touched nets are routed again incrementally (see INCREMENTAL REPAIR).
# The FF corner is loaded only then.
set incr_repair [expr {[info exists ::env(ROUTE_INCR_REPAIR)] && $::env(ROUTE_INCR_REPAIR) eq "1"}]
if {$incr_repair} {
  define_corners ss ff
  foreach lib $::env(ROUTE_LIBERTY_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(ROUTE_LIBERTY_FF) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(ROUTE_LIBERTY_SS) {
    read_liberty $lib
  }
}
read_db $input_odb
set block [ord::get_db_block]
file mkdir $output_dir

set start_time [clock seconds]
proc step_done {name} {
  puts "STEP $name done after [expr {[clock seconds] - $::start_time}] s"
}

set ::clock_tree_built 1
source $sdc
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Global-route estimates with the layer capacitance fitted to routed nets
source flow/grt_rc.tcl

# SUPPLIES
# The fakeram7_64x28 VDD patch (flow/supply_patch.tcl), then every supply
# pin on its net.
source flow/supply_patch.tcl
source flow/supplies.tcl

# GLOBAL ROUTE
# Signals M2-M7, clocks M4-M7. The capacity kept back on each layer is the
# platform's 0.25; congestion.rpt lists any overflow by region.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $output_dir/congestion.rpt -verbose
set grt_messages [utl::teeStringEnd]
step_done global_route

# Overflow: the last number of the router's "Total" line in its final
# congestion report. A report that can't be read stops the stage.
if {![regexp {Final congestion report.*\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $grt_messages -> overflow]} {
  error "no final congestion report in the global route's output"
}
puts "ROUTE: global route overflow $overflow"
if {$overflow > 0 && $::env(ROUTE_ALLOW_OVERFLOW) ne "1"} {
  set out [open $output_dir/route.rpt w]
  puts $out "global route of [file tail $input_odb] by flow/groute.tcl"
  puts $out "global route overflow: $overflow (adjustment $::env(ROUTE_ADJUSTMENT))"
  close $out
  error "global route has $overflow overflow; detailed routing not started"
}
estimate_parasitics -global_routing
# The west and east port budgets are read from the clock arrivals: read them
# again now that the clock nets have parasitics (constraints/func.sdc).
apply_neighbour_budgets
# Setup: with the FF corner loaded (ROUTE_INCR_REPAIR = 1) the figures are
# the worst over SS and FF, as in flow/grt_repair.tcl, and the line says so.
proc setup_line {label} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  if {$::incr_repair} {
    set corners "worst of SS and FF"
  } else {
    set corners "at SS"
  }
  return [format "%s: setup WNS %.1f ps, TNS %.2f ns, %s (scan_en 0)" $label [expr {$wns * 1e12}] [expr {$tns * 1e9}] $corners]
}
set report_lines {}
lappend report_lines "global route of [file tail $input_odb] by flow/groute.tcl"
lappend report_lines "global route overflow: $overflow (adjustment $::env(ROUTE_ADJUSTMENT))"

# INCREMENTAL REPAIR (ROUTE_INCR_REPAIR = 1)
# Why: run r7b's second global route read -59.2 ps, TNS -5.15 ns, after a
# repair on the first global route that could only size (flow/grt_repair.tcl).
# Its worst path is a select net (u_tagtab.lookup_pending_index) that
# repair_design had buffered as a chain of eight BUFx2/BUFx3 stages of fanout
# 10 each (480 ps); only a setup repair with buffering can rebuild it. In the
# router's incremental mode each net that the repair changes is routed again
# at once, so the repair times its own buffers on guides, not on estimates.
# Bounded by ROUTE_INCR_ITERATIONS.
# Rounds (ROUTE_INCR_ROUNDS): each round repairs on the guides of the last
# full global route and routes the design again in full. Probe r7ci (run
# r7c's repaired design, one round): -103.1 ps, TNS -3.01 ns before, -34.4
# ps, TNS -2.33 ns after, overflow 0.
if {$incr_repair} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
  # The HB delay cells serve hold repair (the platform's *xp* pattern bars them).
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  for {set round 1} {$round <= $::env(ROUTE_INCR_ROUNDS)} {incr round} {
    lappend report_lines [setup_line "round $round, global route before incremental repair"]
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    # No buffer removal and no last-gasp phase: in probe r7bi each buffer
    # that the repair removed made the worst slack worse once its net was
    # routed again (-30.3 to -37.6 and -71.8 ps), and the repair ended at
    # -65.1 ps from -59.2 ps, with -30.3 ps reached at iteration 260.
    # ROUTE_INCR_SKIP_CLONING = 1 adds -skip_gate_cloning: in probe r7bi
    # (try 2) and run r7d's second round the worst slack jumped at gate
    # clones (r7d: -36.7 to -73.6 ps at iteration 423).
    set clone_args {}
    if {[info exists ::env(ROUTE_INCR_SKIP_CLONING)] && $::env(ROUTE_INCR_SKIP_CLONING) eq "1"} {
      set clone_args {-skip_gate_cloning}
    }
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 100 \
      -max_iterations $::env(ROUTE_INCR_ITERATIONS) -skip_buffer_removal -skip_last_gasp {*}$clone_args -verbose
    step_done "round $round, incremental setup repair"
    set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
    lappend report_lines [setup_line "round $round, after incremental setup repair ($setup_cells cells added)"]
    # Hold at FF with scan_en free (both modes), setup kept
    unset_case_analysis [get_ports scan_en]
    set cells_before_hold [llength [$block getInsts]]
    repair_timing -hold -hold_margin 5
    set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
    step_done "round $round, incremental hold repair"
    lappend report_lines "round $round, hold buffers added (incremental repair): $hold_buffers"
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    optimize_mirroring
    check_placement
    global_route -end_incremental
    step_done "round $round, incremental route"
    # The incremental route prints no final congestion report (probe r7bi),
    # so the repaired design is routed globally again in full, with the
    # same settings: its overflow and guides are the ones that the gate
    # reads and that detailed routing follows.
    # ROUTE_CRITICAL_NETS (percent, 0 = off): that share of nets, those of
    # worst slack on the incremental route's parasitics, takes preference in
    # the congestion iterations. Run r8: the repair reached -25.9 ps on the
    # incremental guides and the full global route after it read -75.8 ps.
    set critical_args {}
    if {[info exists ::env(ROUTE_CRITICAL_NETS)] && $::env(ROUTE_CRITICAL_NETS) > 0} {
      set critical_args [list -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS)]
    }
    utl::teeStringBegin
    global_route -congestion_iterations 100 -allow_congestion {*}$critical_args \
      -congestion_report_file $output_dir/congestion_round$round.rpt -verbose
    set grt_messages [utl::teeStringEnd]
    step_done "round $round, global route after repair"
    if {![regexp {Final congestion report.*\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $grt_messages -> overflow]} {
      error "no final congestion report in the output of the global route after round $round"
    }
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    lappend report_lines [format "round %d, hold WNS %.1f ps (worst of SS and FF) on the new global route (scan_en free)" \
      $round [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set_case_analysis 0 [get_ports scan_en]
    # The gate (flow/route_gate.sh) reads the last overflow and setup lines
    lappend report_lines "global route overflow: $overflow (after round $round)"
    if {$overflow > 0} break
  }
  # ROUTE_FINAL_VT_SWAP = 1: a setup repair by threshold-voltage swaps
  # (-sequence vt_swap) on the guides of the last full global route. A swap
  # keeps the cell's footprint and pins. Probe on r8's placed database: 339
  # swaps, -77.2 to -67.2 ps at SS; trial r8b: -26.1 to -13.5 ps, TNS -0.56
  # to -0.05 ns, hold +1.8 ps.
  # Hold is reported after it, since faster cells can only worsen hold.
  if {[info exists ::env(ROUTE_FINAL_VT_SWAP)] && $::env(ROUTE_FINAL_VT_SWAP) eq "1" && $overflow == 0} {
    repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 \
      -max_iterations $::env(ROUTE_INCR_ITERATIONS) -verbose
    step_done "Vt swaps on the last global route"
    # The repair's last phase sized some cells up all the same (trial r8b: 5
    # overlaps after it, DPL-0033), so the design is legalized again; the few
    # cells that move stay on their guides' gcells or next to them.
    detailed_placement
    check_placement
    estimate_parasitics -global_routing
    step_done "legalized after the Vt swaps"
    lappend report_lines [setup_line "after Vt swaps on the last global route"]
    unset_case_analysis [get_ports scan_en]
    lappend report_lines [format "hold WNS %.1f ps (worst of SS and FF) after the Vt swaps (scan_en free)" \
      [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set_case_analysis 0 [get_ports scan_en]
  }
}
lappend report_lines [setup_line "global route"]

set out [open $output_dir/route.rpt w]
foreach line $report_lines {
  puts $out $line
}
close $out
if {$overflow > 0 && $::env(ROUTE_ALLOW_OVERFLOW) ne "1"} {
  error "global route has $overflow overflow; detailed routing not started"
}
if {$incr_repair} {
  source flow/supplies.tcl
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $output_dir/setup_paths.rpt
}
write_db $output_dir/okabena_flr_grt.odb

