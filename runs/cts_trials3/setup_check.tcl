# Worst setup paths at SS on a global-route database (as flow/groute.tcl times it).
set_thread_count 4
foreach lib $::env(ROUTE_LIBERTY_SS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
source constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/grt_rc.tcl
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -to [get_pins _186990__part_8/ENA] -format full_clock_expanded -digits 1 -fields {fanout cap}
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"] -group_path_count 1 -format end
