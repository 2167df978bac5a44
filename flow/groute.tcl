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

foreach lib $::env(ROUTE_LIBERTY_SS) {
  read_liberty $lib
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
set out [open $output_dir/route.rpt w]
puts $out "global route of [file tail $input_odb] by flow/groute.tcl"
puts $out "global route overflow: $overflow (adjustment $::env(ROUTE_ADJUSTMENT))"
estimate_parasitics -global_routing
puts $out [format "global route: setup WNS %.1f ps, TNS %.2f ns at SS (scan_en 0)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $out
if {$overflow > 0 && $::env(ROUTE_ALLOW_OVERFLOW) ne "1"} {
  error "global route has $overflow overflow; detailed routing not started"
}
write_db $output_dir/okabena_flr_grt.odb

