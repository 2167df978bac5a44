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

# REF_CLK BRANCH
# The tree stage builds the core and ring trees only. ref_clk drives
# u_pll/REFCLK and 11 flops of u_clkrst that retime PLL_CTRL for the PLL's
# RST and FBDIV pins; placement put those flops about 126 um from the ref_clk
# input buffer (run rel5's tree: one BUFx4 drove 39.6 fF, 270 ps of slew at
# the flops' clock pins at SS; sign-off's clock-pin slew limit at ASAP7 is
# 60 ps at TT). One BUFx6f at the flops' centroid drives the flops; REFCLK
# stays on the input buffer, which sits beside it. Legalized below with the
# repair's own cells.
proc ref_clk_branch {} {
  global block
  set db [ord::get_db]
  set port_net [[$block findBTerm ref_clk] getNet]
  set input_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend input_buffer [$iterm getInst] }
  }
  if {[llength $input_buffer] != 1} { error "ref_clk branch: ref_clk drives [llength $input_buffer] cells, not one input buffer" }
  set out [[lindex $input_buffer 0] findITerm Y]
  if {$out eq "NULL"} { error "ref_clk branch: the cell on ref_clk has no output Y" }
  set net [$out getNet]
  set flops {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[$inst getName] eq "u_pll"} continue
    if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "ref_clk branch: [$inst getName]/[[$iterm getMTerm] getName] on ref_clk is not a flop's clock pin"
    }
    lappend flops $iterm
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $flops] == 0} { error "ref_clk branch: no flop on ref_clk" }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] clock_ref_clk_branch]
  set branch [odb::dbNet_create $block clock_ref_clk_branch_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  puts "ref_clk branch: clock_ref_clk_branch (BUFx6f_ASAP7_75t_SL) drives [llength $flops] flops"
  return [llength $flops]
}
set ref_clk_flops [ref_clk_branch]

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
lappend lines "ref_clk branch: one BUFx6f_ASAP7_75t_SL drives $ref_clk_flops flops"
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
