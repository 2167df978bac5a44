# FINAL DATABASE
# Copies the routed database (or its ECO) to build/final with its DEF and
# netlist, for sign-off and the GDS, and extracts its SPEF. Every supply pin
# must be on a net.
read_db $::env(FINAL_INPUT_ODB)
set block [ord::get_db_block]
set output_dir $::env(FINAL_OUTPUT_DIR)
# Names without brackets, as in the SPEF (the ECO stage has renamed them
# already; then this finds nothing)
source flow/rename_brackets.tcl
source flow/supplies.tcl
# Empty special wires: flow/supply_patch.tcl creates one at each global
# route, also when it joins nothing. write_def writes it as a bare
# "+ ROUTED", which KLayout's DEF reader takes for a via name, and run r4's
# GDS then lacked 2,708,446 wires, vias and pins of the database (sign-off
# drc and lvs, run signoff5). They carry no shape and are removed.
set empty_swires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
      incr empty_swires
    }
  }
}
puts "final: $empty_swires empty special wires removed"
write_db $output_dir/okabena_flr.odb
write_def $output_dir/okabena_flr.def
write_verilog $output_dir/okabena_flr.v

# PARASITICS
# The kit's extraction rules, for the project's own clock report on the
# routed design (sign-off extracts its own). The database and DEF are
# written first: extraction changes the block.
source flow/cut_resistance.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $output_dir/okabena_flr.spef
