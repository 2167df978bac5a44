# TIMING REPAIR AFTER THE CLOCK TREE
# Reads the tree database (build/cts/okabena_flr_tree.odb), reads the SDC
# again with the tree built (port budgets follow the tree), repairs slew and
# load, setup at SS and hold at FF, legalizes and writes
# build/repair/okabena_flr.odb.
#
# scan_en: both sign-off modes hold it constant (0 in func, 1 in shift), so
# no SE pin is a timing endpoint at sign-off. Setup repair runs with scan_en
# at 0, as in func. Left free, the 21,000 SE pins behind one port with 300 ps
# outside were 22,683 setup misses down to -2541 ps (run cts, a59baa2), and
# repair spent its passes there. Hold repair runs with scan_en free, so that
# the shift paths (SI) and the functional paths (D) are both repaired.

set input_odb $::env(REPAIR_INPUT_ODB)
set output_dir $::env(REPAIR_OUTPUT_DIR)
set sdc $::env(REPAIR_SDC)
set_thread_count $::env(REPAIR_THREADS)

# LIBRARIES
define_corners ss ff
foreach lib $::env(REPAIR_LIBERTY_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(REPAIR_LIBERTY_FF) {
  read_liberty -corner ff $lib
}
read_db $input_odb
set block [ord::get_db_block]
file mkdir $output_dir

set start_time [clock seconds]
proc step_done {name} {
  puts "STEP $name done after [expr {[clock seconds] - $::start_time}] s"
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
estimate_parasitics -placement
# The west and east port budgets are read from the clock arrivals: read them
# again now that the clock nets have parasitics (constraints/func.sdc).
apply_neighbour_budgets

proc slack_line {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $label $setup [expr {$tns / 1000.0}] $hold]
  puts $line
  return $line
}

set lines {}
lappend lines [slack_line "tree, scan_en free"]

# SLEW, LOAD AND FANOUT
# With scan_en free, so that the scan-enable tree is repaired as well.
# SLEW AND LOAD WITH MARGIN (issue 11, item 6)
# Run r4: nets repaired on one set of parasitics were over their limit on
# the next (single BUFx2 stages into 50 to 68 fF after the second global
# route, 843 slew misses at sign-off). Repair to 20% under the Liberty slew
# and capacitance limits and to 120 um of wire a driver at most, so that a
# later route's detour or layer change cannot push a net over.
set repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 120}
repair_design {*}$repair_design_args
step_done repair_design

# SETUP AT SS, scan_en at 0
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
lappend lines [slack_line "after repair_design, scan_en 0"]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 200
step_done repair_timing_setup
lappend lines [slack_line "after setup repair, scan_en 0"]

# HOLD AT FF, scan_en free
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
lappend lines [slack_line "before hold repair, scan_en free"]
# Hold buffers added: a figure of each run (issue 11, item 4)
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "hold buffers added: $hold_buffers"
lappend lines "hold buffers added: $hold_buffers"
step_done repair_timing_hold

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
lappend lines [slack_line "legalized, scan_en free"]
set_case_analysis 0 [get_ports scan_en]
lappend lines [slack_line "legalized, scan_en 0"]

# REPORTS
set out [open $output_dir/repair.rpt w]
puts $out "timing repair of [file tail $input_odb] by flow/repair.tcl (placement estimate, clock wires as M5)"
foreach line $lines {
  puts $out $line
}
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $output_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $output_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/drv.rpt

# New cells take their supplies from the database's global connection rules.
source flow/supplies.tcl
write_db $output_dir/okabena_flr.odb
write_verilog $output_dir/okabena_flr.v
step_done write
