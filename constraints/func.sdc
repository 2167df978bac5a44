# UNITS
# Times in ps and loads in fF, as the ASAP7 libraries give them.
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 1000 [get_pins u_pll/CLKOUT]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# Forwarded clocks on the export ports, made once the tree is built: before it they carry no latency to judge.
# Their latency from u_pll/CLKOUT (150 +/- 20 ps) is measured on the layout by the clock report.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    create_generated_clock -name clk_out_w -source [get_pins u_pll/CLKOUT] -master_clock core_clk -divide_by 1 [get_ports clk_out_w]
    create_generated_clock -name clk_out_e -source [get_pins u_pll/CLKOUT] -master_clock core_clk -divide_by 1 [get_ports clk_out_e]
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: both clock muxes pass their functional clock.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that hold repair also sees the shift paths; sign-off holds it at 0.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only; the PLL gets the same margin.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 flr_pll} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# INTERFACES
proc interface_ports {pattern direction} {
    return [get_ports -quiet -filter "direction == $direction" $pattern]
}

set pcie_inputs [interface_ports pcie_* input]
set pcie_outputs [interface_ports pcie_* output]
set qe_inputs [interface_ports qe_* input]
set qe_outputs [interface_ports qe_* output]
set iso_inputs [interface_ports iso_* input]
set iso_outputs [interface_ports iso_* output]
set ring_inputs [interface_ports ring_in_* input]
set ring_outputs [interface_ports ring_out_* output]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $pcie_outputs
set_load 10 $qe_outputs
set_load 6 $iso_outputs
set_load 8 $ring_outputs
set_load 6 [get_ports {clk_out_w clk_out_e scan_out[*]}]

# Port budgets. Each west and east budget counts from the neighbour's register clock:
# the export's latency at its port plus the neighbour's tree, 200 ps (Okabena-FLR
# requirements, Clocks). Sign-off's port check reads every budget against the
# block's own mean register arrival (at_mean_arrival), so the budgets are stated
# there and moved by offset = export latency + tree - mean arrival:
#   input -max   budget + offset   (the neighbour launches offset later)
#   output -min  -offset           (the neighbour holds offset later)
# The neighbour's tree is 200 ps at the SS corner, the corner at which the
# requirements' clock figures (insertion, skew, export) are judged, and scales
# with the library as this block's own tree does: 0.80 x at TT and 0.70 x at FF
# (rel2's signed-off mean register arrivals 292.4 / 232.2 / 201.8 ps at
# SS / TT / FF: 0.794 and 0.690, rounded up). A corner whose role can't be told
# takes the full 200 ps, the stricter count for both setup and hold.
# doc/integration.rst states the figure that each neighbour's tree must meet.
# Input -min stays 0 and output -max stays at the budget: with offset > 0 these
# are stricter than the neighbour's count, so both counts are met.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Before the tree, clocks are ideal and the offsets are planned: rel2's final at SS
# gave 350.8 ps (west) and 337.0 ps (east) against a mean of 292.4 ps. Settings
# and port lists live in ::neighbour, since a flow may source this file inside a
# procedure.
namespace eval ::neighbour {
    variable tree 200
    variable tree_scale {slow 1.0 typical 0.80 fast 0.70}
    variable planned {clk_out_w 60 clk_out_e 45}
    variable interfaces {}
}
set ::neighbour::core_outside $core_outside
set ::neighbour::interfaces [list \
    [list $pcie_inputs $pcie_outputs 400 clk_out_w] \
    [list $qe_inputs $qe_outputs 500 clk_out_e] \
    [list $iso_inputs $iso_outputs 450 clk_out_w]]

# Latency of core_clk at an export, midway between early and late, as {corner ps}
# for each loaded corner, read from the arrival paths as at_mean_arrival reads
# them. It is read at the pin that drives the port: the port carries only its
# generated clock, whose latency mixes the corners when several are loaded.
proc ::neighbour::export_latency {port} {
    sta::worst_slack_cmd max
    set port_vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set drivers {}
    set edges [$port_vertex in_edge_iterator]
    while {[$edges has_next]} {
        lappend drivers [[$edges next] from]
    }
    $edges finish
    if {[llength $drivers] != 1} {
        error "export_latency: $port has [llength $drivers] drivers"
    }
    set vertex [lindex $drivers 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} continue
            set time [expr {[$path arrival] - [[sta::find_clock core_clk] time rise]}]
            dict lappend times $corner $time
        }
        $paths finish
    }
    set found {}
    dict for {corner values} $times {
        set mid [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        dict set found $corner [sta::time_sta_ui $mid]
    }
    return $found
}

# Role of a loaded corner: sign-off loads one corner a session and names its
# role (SIGNOFF_ROLE: slow, typical or fast); the flow names its corners ss and
# ff. Any other name is "unknown" and takes the full tree.
proc ::neighbour::corner_role {corner count} {
    if {$count == 1} {
        if {[info exists ::SIGNOFF_ROLE]} { return $::SIGNOFF_ROLE }
        if {[info exists ::env(SIGNOFF_ROLE)]} { return $::env(SIGNOFF_ROLE) }
    }
    switch -nocase -- $corner {
        ss { return slow }
        tt { return typical }
        ff { return fast }
    }
    return unknown
}

# Neighbour's tree at a corner, in ps
proc ::neighbour::tree_at {role} {
    variable tree
    variable tree_scale
    if {[dict exists $tree_scale $role]} {
        return [expr {$tree * [dict get $tree_scale $role]}]
    }
    return $tree
}

# Offsets of one export, {setup hold} in ps: setup takes the offset of the corner
# with the latest mean arrival (setup binds at the slow corner), hold the offset
# of the corner with the earliest mean arrival (hold binds at the fast corner;
# sign-off checks hold at every corner, each with its own offset). One corner
# loaded (sign-off): both are its own.
proc ::neighbour::offsets {export} {
    variable planned
    lassign [::clock_arrival::measure core_clk] name pins means
    if {![dict size $means]} {
        set offset [dict get $planned $export]
        return [list $offset $offset]
    }
    set exports [export_latency $export]
    set slow_mean -1
    set fast_mean 1e9
    set setup 0
    set hold 0
    dict for {corner mean} $means {
        if {![dict exists $exports $corner]} {
            error "neighbour offsets: no core_clk arrival at $export at corner $corner"
        }
        set role [corner_role $corner [dict size $means]]
        set tree_ps [tree_at $role]
        set mean_ps [sta::time_sta_ui $mean]
        set offset [expr {[dict get $exports $corner] + $tree_ps - $mean_ps}]
        puts [format "neighbour offsets: %s corner %s (%s) export %.1f + tree %.1f - mean %.1f = %.1f ps" \
                  $export $corner $role [dict get $exports $corner] $tree_ps $mean_ps $offset]
        if {$mean_ps > $slow_mean} {
            set slow_mean $mean_ps
            set setup $offset
        }
        if {$mean_ps < $fast_mean} {
            set fast_mean $mean_ps
            set hold $offset
        }
    }
    return [list $setup $hold]
}

# Budgets of every west and east interface against the mean arrival, moved by
# its export's offsets. An offset below 0 would make the neighbour's count
# looser than the mean's: it is kept at 0. The offsets are numbers read from
# the clock arrivals now: a flow calls this again once its parasitics are
# estimated (sign-off reads the SDC after its parasitics).
proc apply_neighbour_budgets {} {
    foreach interface $::neighbour::interfaces {
        lassign $interface inputs outputs budget export
        lassign [::neighbour::offsets $export] setup hold
        set setup [expr {max(0.0, $setup)}]
        set hold [expr {max(0.0, $hold)}]
        set_input_delay {*}$::neighbour::core_outside -max [expr {$budget + $setup}] $inputs
        set_input_delay {*}$::neighbour::core_outside -min 0 $inputs
        set_output_delay {*}$::neighbour::core_outside -max $budget $outputs
        set_output_delay {*}$::neighbour::core_outside -min [expr {-$hold}] $outputs
    }
}

# West, PCIe controller (pcie_*, abutted) and isolation events and status (iso_*);
# east, queue engines across a channel (qe_*)
apply_neighbour_budgets

# North, register ring
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# South, test: 30% of the core period outside
set_input_delay {*}$core_outside -max 300 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 300 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# ASYNCHRONOUS INPUTS AND CROSSINGS
# Each is bounded by one core period, the shortest period on either side, and has no hold check.

# rst_n asserts the reset synchronizers asynchronously.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# rst_n release is retimed by the reset synchronizers.
set_false_path -hold -from [get_ports rst_n]

# PLL lock into the core domain: lock synchronizer and asynchronous core reset.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ref_clk] -to [get_clocks core_clk]
# PLL lock into the core domain passes a two-flop synchronizer.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# PLL lock into the ring domain for STATUS.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ref_clk] -to [get_clocks ring_clk]
# PLL lock into the ring domain passes a two-flop synchronizer.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks ring_clk]

# PLL_CTRL into ref_clk: the reset bit into a two-flop synchronizer, the divider into the
# register that loads it only while the synchronized reset is 1. u_pll/RST and FBDIV leave
# ref_clk flops and are ref_clk paths with the PLL views' setup and hold.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks ref_clk]
# The ring divider is stable for one ref_clk period before the register's last load.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ref_clk]

# Configuration transfer: held data and a request that passes a two-flop synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Configuration data is held until the synchronized acknowledge returns.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status snapshot and configuration acknowledge: held data and a synchronized request/acknowledge.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Status data is held until the synchronized acknowledge returns.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
