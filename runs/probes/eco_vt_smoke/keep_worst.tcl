# Smoke input: the cells of the 20 worst setup paths at SS (scan_en 0),
# written as a keep list so that the func session's setup rounds cannot
# swap them and the clock leaf step runs.
define_corners ss
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
read_db $::env(ODB)
source flow/rename_brackets.tcl
rename_brackets [ord::get_db_block]
read_spef -corner ss $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
set names [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set out [open $::env(KEEP) w]
foreach name [dict keys $names] { puts $out $name }
close $out
puts "keep: [dict size $names] cells"
