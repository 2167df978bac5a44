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

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West, PCIe controller, abutted
set_input_delay {*}$core_outside -max 400 $pcie_inputs
set_input_delay {*}$core_outside -min 0 $pcie_inputs
set_output_delay {*}$core_outside -max 400 $pcie_outputs
set_output_delay {*}$core_outside -min 0 $pcie_outputs

# East, queue engines across a channel
set_input_delay {*}$core_outside -max 500 $qe_inputs
set_input_delay {*}$core_outside -min 0 $qe_inputs
set_output_delay {*}$core_outside -max 500 $qe_outputs
set_output_delay {*}$core_outside -min 0 $qe_outputs

# West, isolation events and status
set_input_delay {*}$core_outside -max 450 $iso_inputs
set_input_delay {*}$core_outside -min 0 $iso_inputs
set_output_delay {*}$core_outside -max 450 $iso_outputs
set_output_delay {*}$core_outside -min 0 $iso_outputs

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
