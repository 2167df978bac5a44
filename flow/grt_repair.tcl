# TIMING REPAIR ON GLOBAL-ROUTE PARASITICS
# Reads the global route (build/groute1/okabena_flr_grt.odb, guides inside),
# times it on the parasitics of the routed guides, repairs slew and load,
# setup at SS (scan_en at 0) and hold at FF (scan_en free), legalizes and
# writes build/grt_repair/okabena_flr.odb, which is routed again globally.
#
# Two sessions (GRT_REPAIR_STEP): "repair" writes the repaired database
# before legalization (okabena_flr_prelegal.odb) and its report lines
# (grt_repair_lines.txt); "legalize" reads them in a fresh session,
# legalizes, reports and writes okabena_flr.odb. Why: run rel4's stage did
# not repeat (the same input twice at 8 threads: 4 of 139,201 orientations
# differed after optimize_mirroring), while the repair cut before its
# legalization gave the same database twice (same MD5) and detailed_placement
# with optimize_mirroring on that database in a fresh session gave the same
# placement each time (runs/probes/repeat_rel4.txt, items 2, 3 and 6).
#
# Why: the placement estimate (one RC for every signal layer) read -82.3 ps
# at SS after repair; the same design on its global route read -676.0 ps,
# TNS -291.7 ns (run route, a59baa2). The worst paths are long nets of a few
# loads (88 fF on a BUFx2, 466 ps slew) that the router put on the lower,
# more resistive layers.

set step $::env(GRT_REPAIR_STEP)
if {$step ni {repair legalize}} { error "grt_repair: GRT_REPAIR_STEP $step is not repair or legalize" }
set input_odb $::env(GRT_REPAIR_INPUT_ODB)
set output_dir $::env(GRT_REPAIR_OUTPUT_DIR)
set sdc $::env(GRT_REPAIR_SDC)
set_thread_count $::env(GRT_REPAIR_THREADS)
file mkdir $output_dir

define_corners ss ff
foreach lib $::env(GRT_REPAIR_LIBERTY_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(GRT_REPAIR_LIBERTY_FF) {
  read_liberty -corner ff $lib
}
read_db $input_odb
set block [ord::get_db_block]

set start_time [clock seconds]
proc step_done {name} {
  puts "STEP $name done after [expr {[clock seconds] - $::start_time}] s"
}

set ::clock_tree_built 1
source $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Global-route estimates with the layer capacitance fitted to routed nets
source flow/grt_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# The HB delay cells serve hold repair (the platform's *xp* pattern bars them).
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc slack_line {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set line [format "%s: setup WNS %.1f ps, TNS %.2f ns, hold WNS %.1f ps" $label $setup [expr {$tns / 1000.0}] $hold]
  puts $line
  return $line
}

# REPAIR SESSION
if {$step eq "repair"} {
  # Parasitics of the guides; new and changed nets are estimated by the
  # resizer from the same layers.
  estimate_parasitics -global_routing
  # The west and east port budgets are read from the clock arrivals: read them
  # again now that the clock nets have parasitics (constraints/func.sdc).
  apply_neighbour_budgets
  set lines {}
  set_case_analysis 0 [get_ports scan_en]
  lappend lines [slack_line "global route, scan_en 0"]

  # SLEW AND LOAD
  # SLEW AND LOAD WITH MARGIN (issue 11, item 6)
  # Run r4: nets repaired on one set of parasitics were over their limit on
  # the next (single BUFx2 stages into 50 to 68 fF after the second global
  # route, 843 slew misses at sign-off). Repair to 20% under the Liberty slew
  # and capacitance limits and to 120 um of wire a driver at most, so that a
  # later route's detour or layer change cannot push a net over.
  set repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 120}
  repair_design {*}$repair_design_args
  step_done repair_design
  lappend lines [slack_line "after repair_design, scan_en 0"]

  # HOLD AT FF, scan_en free; setup is kept. Run ahead of the setup repair:
  # run r6 with hold after setup read -71.2 ps after the setup repair and
  # -175.3 ps after the hold repair (1,429 buffers; a 188.9 ps HB4xp67 on the
  # config bit into u_fdec.high), -186.3 ps on the second global route; the
  # same design with hold first (trial grtx) read -175.4 ps after hold, -72.6
  # ps after the setup repair, -126.5 ps on the second global route. The setup
  # repair's Vt swaps then left hold at -11.6 ps at FF, so a second hold pass
  # follows the setup repair.
  proc repair_hold_pass {label} {
    global block lines
    unset_case_analysis [get_ports scan_en]
    lappend lines [slack_line "before $label, scan_en free"]
    # Hold buffers added: a figure of each run (issue 11, item 4)
    set cells_before_hold [llength [$block getInsts]]
    repair_timing -hold -hold_margin 5
    set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
    puts "hold buffers added ($label): $hold_buffers"
    lappend lines "hold buffers added ($label): $hold_buffers"
    step_done $label
    set_case_analysis 0 [get_ports scan_en]
    lappend lines [slack_line "after $label, scan_en 0"]
  }
  repair_hold_pass "hold repair"

  # SETUP AT SS, scan_en 0. GRT_REPAIR_SETUP = 0 skips it: in run r3 it
  # printed no progress past its first iteration in 2 h 15 min (4 threads),
  # while repair_design took 424 s for -400.0 to -174.8 ps.
  # Sizing, Vt swaps and pin swaps only: they add no net, so no net needs a new
  # route estimate during the repair (run r3, with buffering allowed, did not
  # end its first iteration). Buffering is repair_design's, above.
  if {$::env(GRT_REPAIR_SETUP)} {
    # Bounded at 600 iterations: on r4's first global route (probe_grtsetup,
    # 3 threads) the worst slack went from -268.8 to -114.8 ps in the first
    # 370 iterations (10 min); the next 700 took 23 min for TNS -100.8 to
    # -66.6 ns.
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 100 -max_iterations 600 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    step_done repair_setup
    lappend lines [slack_line "after setup repair, scan_en 0"]
  } else {
    puts "setup repair skipped (GRT_REPAIR_SETUP = 0)"
    lappend lines "setup repair skipped (GRT_REPAIR_SETUP = 0)"
  }

  # Second hold pass: the setup repair's Vt and size changes
  repair_hold_pass "hold repair after setup"

  # The report lines so far, for the legalize session; one line each
  set out [open $output_dir/grt_repair_lines.txt w]
  foreach line $lines {
    puts $out $line
  }
  close $out
  write_db $output_dir/okabena_flr_prelegal.odb
  step_done write_prelegal
  exit 0
}

# LEGALIZE SESSION
# The repair session's lines; the guides' parasitics are read once the
# cells stand legal (nets that the repair added have no guide).
set fh [open $::env(GRT_REPAIR_LINES)]
set lines {}
foreach line [split [string trimright [read $fh] "\n"] "\n"] {
  lappend lines $line
}
close $fh
if {[llength $lines] == 0} { error "grt_repair: no report lines in $::env(GRT_REPAIR_LINES)" }

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement
step_done legalize
estimate_parasitics -global_routing
# The west and east port budgets are read from the clock arrivals: read them
# again now that the clock nets have parasitics (constraints/func.sdc).
apply_neighbour_budgets
set_case_analysis 0 [get_ports scan_en]
# Read in a fresh session, the repaired nets' new pins lie off the old
# guides (EST-0026), so these lines differ from an in-session reading.
lappend lines [slack_line "legalized, scan_en 0 (guides of the old route, read in a fresh session)"]
unset_case_analysis [get_ports scan_en]
lappend lines [slack_line "legalized, scan_en free (guides of the old route, read in a fresh session)"]

set out [open $output_dir/grt_repair.rpt w]
puts $out "timing repair of $::env(GRT_REPAIR_SOURCE) on global-route parasitics by flow/grt_repair.tcl (legalized in a session of its own)"
foreach line $lines {
  puts $out $line
}
close $out
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $output_dir/setup_paths.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $output_dir/hold_paths.rpt

source flow/supplies.tcl
write_db $output_dir/okabena_flr.odb
step_done write
