# Probe: instance, master, location and orientation of a database, one line each.
# DUMP_ODB=<database> DUMP_OUT=<text> openroad -no_init -exit runs/probes/dump_place.tcl
# one line per instance: name master x y orientation
read_db $::env(DUMP_ODB)
set out [open $::env(DUMP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $out
