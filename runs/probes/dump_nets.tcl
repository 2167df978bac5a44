# Probe: each net of a database in its order, with its type, wire type and pins (instance/pin) in order.
# DUMP_ODB=<database> DUMP_OUT=<text> openroad -no_init -exit runs/probes/dump_nets.tcl
read_db $::env(DUMP_ODB)
set out [open $::env(DUMP_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  set pins {}
  foreach it [$net getITerms] { lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]" }
  puts $out "[$net getName] [$net getSigType] [$net getWireType] $pins"
}
close $out
