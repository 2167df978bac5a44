# UNITS
# Times in ps and loads in fF, as the ASAP7 libraries give them.
set_units -time ps -capacitance fF

# CLOCKS
# Both trees run on test_clk; the PLL keeps its reference.
create_clock -name test_clk -period 10000 [get_ports test_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# The export ports forward test_clk, made once the tree is built as in the functional mode.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    create_generated_clock -name clk_out_w -source [get_ports test_clk] -master_clock test_clk -divide_by 1 [get_ports clk_out_w]
    create_generated_clock -name clk_out_e -source [get_ports test_clk] -master_clock test_clk -divide_by 1 [get_ports clk_out_e]
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: both clock muxes pass test_clk.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# Every data port against test_clk, 30% of its period outside.
set clock_ports [get_ports {ref_clk ring_clk test_clk}]
set data_inputs [get_ports -filter "direction == input" {pcie_* qe_* iso_* ring_in_* test_mode scan_en scan_in[*]}]
set data_outputs [get_ports -filter "direction == output" {pcie_* qe_* iso_* ring_out_* scan_out[*]}]

# Drivers and loads: the tester's 6 fF on every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 3000 $data_inputs
set_input_delay {*}$test_outside -min 0 $data_inputs
set_output_delay {*}$test_outside -max 3000 $data_outputs
set_output_delay {*}$test_outside -min 0 $data_outputs

# ASYNCHRONOUS INPUTS AND CROSSINGS
# Each is bounded by 7000 ps, the 70% of the test_clk period that the port budget leaves inside, and has no hold check.

# rst_n passes the reset synchronizers straight through in test mode.
set_max_delay -ignore_clock_latency 7000 -from [get_ports rst_n]
# rst_n is held steady while the chains shift.
set_false_path -hold -from [get_ports rst_n]

# PLL lock into both domains, which run on test_clk here.
set_max_delay -ignore_clock_latency 7000 -from [get_clocks ref_clk] -to [get_clocks test_clk]
# PLL lock passes a two-flop synchronizer in each domain.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks test_clk]

# PLL_CTRL, whose register shifts on test_clk, into the ref_clk synchronizer and divider register.
set_max_delay -ignore_clock_latency 7000 -from [get_clocks test_clk] -to [get_clocks ref_clk]
# The reset bit passes a two-flop synchronizer; the divider is loaded only while the synchronized reset is 1.
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks ref_clk]
