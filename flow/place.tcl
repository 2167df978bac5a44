source $::env(FLOW_DIR)/kit.tcl
read_kit_libs
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)

set start_time [clock seconds]
proc step_done {name} {
    puts "STEP $name done after [expr {[clock seconds] - $::start_time}] s"
}

# CONSTRAINTS
# Ideal clocks until the tree is built. A name in the SDC that matches
# nothing stops the stage.
set ::clock_tree_built 0
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-0366|STA-0367|STA-0368|STA-0369| not found} $sdc_messages]} {
    error "the SDC names objects that do not exist (see the log)"
}
set_kit_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Every endpoint must be constrained before the placer times the design.
# The clock export ports are the exception: their generated clocks are
# created once the tree is built, since two on the tree stop the builder.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_messages [utl::teeStringEnd]
if {[regexp {unclocked} $setup_messages]} {
    error "registers without a clock (see the log)"
}
set unconstrained {}
foreach line [split $setup_messages "\n"] {
    if {[regexp {^  (\S+)$} $line -> endpoint] && $endpoint ni {clk_out_w clk_out_e}} {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# SYNTHESIS BUFFERS
# ABC's buffer trees stay. Removing them (as ORFS does) and letting
# repair_design rebuffer made the worst placed slack 770 ps worse on the
# 106,995-cell netlist (run trial2, -1496 against -728 ps before repair),
# because repair_design buffers for slew and load, not for delay.

# TAPS
# The kit's rule is a tap within 30 um of every cell; 25 um between taps
# leaves margin at the row ends.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0
global_connect

# GLOBAL PLACEMENT
# Neither timing- nor routability-driven. The timing-driven mode repairs the
# design at each net reweighting: on the 105,617-cell netlist its first of
# two passes ran over 20 minutes, where plain placement and the repair below
# took 3. Routability-driven mode runs a global route at each of its
# iterations, which took most of half an hour on a 4,400-cell trial with all
# 2,800 ports. Timing is repaired after placement, and congestion is judged
# by the global route estimate below.
global_placement -density 0.60 -pad_left 1 -pad_right 1
step_done global_placement

# TIE CELLS
# Synthesis gives one TIEHIx1 and one TIELOx1 for the whole design; on route1
# they drove 520 and 272 pins across the die (slew 9.0 ns at SS, sign-off
# electrical). Each load gets a tie cell of its own beside it; detailed
# placement below legalises them.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1 $tie
}
step_done repair_tie_fanout

# PORT BUFFERS
# buffer_ports skips inputs under case analysis (test_mode, scan_en) and
# the clock inputs; those get insert_buffer. Each buffer then goes next to
# its pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

proc buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    return [string match BUF* [$master getName]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [buffered $bterm]} {
        continue
    }
    # An input that drives nothing needs no buffer
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 0} {
        puts "port [$bterm getName] has no load"
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set loads {}
        foreach iterm [$net getITerms] {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
            -buffer_name input_[$bterm getName]
    } else {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name output_[$bterm getName]
    }
}

set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 270))}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}

# CI STOP
# CI takes the flow through global placement only, then legalizes without
# repair: the global placer keeps the PLL keep-out only by density, and one
# cell was left inside it (clean-clone CI test of commit ce309c9).
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    detailed_placement
    check_placement
    global_connect
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        error "$unconnected supply pins are on no net"
    }
    write_db $stage_dir/okabena_flr.odb
    write_def $stage_dir/okabena_flr.def
    puts "STOP after global placement (PLACE_STOP=global)"
    exit
}

# REPAIR AND LEGALIZE
repair_design
step_done repair_design
detailed_placement
estimate_parasitics -placement
# Repair covers half of the failing endpoints' TNS, each endpoint for at
# most 100 passes, so the stage ends in bounded time; what is left goes
# back to the RTL.
repair_timing -setup -repair_tns 50 -max_passes 100
step_done repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Every supply pin must be on a supply net, or sign-off stops
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are on no net"
}

step_done detailed_placement
write_db $stage_dir/okabena_flr.odb
write_def $stage_dir/okabena_flr.def

# REPORTS
estimate_parasitics -placement
set report [open $stage_dir/place.rpt w]

# Utilization as sign-off counts it: cells, taps and macros over the core
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set instance_area 0.0
set cells 0
set slvt 0
set taps 0
set buffers 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set instance_area [expr {$instance_area + $area}]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match TAPCELL* $name]} {
        incr taps
    }
    if {[regexp {^(BUF|HB|TIE)} $name]} {
        incr buffers
    }
}
puts $report "utilization_pct [format %.2f [expr {100.0 * $instance_area / $core_area}]]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "standard_cells $cells"
puts $report "tap_cells $taps"
puts $report "buffer_and_tie_cells $buffers"
puts $report "macros $macros"
puts $report "slvt_cells $slvt"
puts $report "slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]]"
puts $report "slvt_share_without_taps_pct [format %.2f [expr {100.0 * $slvt / ($cells - $taps)}]]"

# Timing at SS in func, ideal clocks
# The SDC is in ps; figures are reported in ns
puts $report "wns_ns [format %.3f [expr {[sta::format_time [sta::worst_slack_cmd max] 3] / 1000.0}]]"
puts $report "tns_ns [format %.3f [expr {[sta::format_time [sta::total_negative_slack_cmd max] 3] / 1000.0}]]"
puts $report "worst_paths slack_ns startpoint endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    puts $report "  [format %.3f [expr {[get_property $path slack] / 1000.0}]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}

# Congestion from a global route estimate
utl::teeStringBegin
# The clock nets are not buffered before the tree: leave them out
global_route -allow_congestion -congestion_iterations 3 -skip_large_fanout_nets 1000 \
    -verbose -congestion_report_file $stage_dir/congestion.rpt
set route_messages [utl::teeStringEnd]
step_done global_route
puts $report "global_route_usage:"
foreach line [split $route_messages "\n"] {
    if {[regexp {^(M[1-9]|Total)\s} $line]} {
        puts $report "  $line"
    }
}
close $report

report_design_area
report_worst_slack -max
report_tns
