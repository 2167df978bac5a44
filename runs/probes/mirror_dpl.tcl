# Probe: detailed_placement, then optimize_mirroring, on a saved database; then one
# line per instance (name orientation). As runs/probes/mirror.tcl:
# MIRROR_ODB=<db> MIRROR_THREADS=8 MIRROR_OUT=<text> openroad -no_init -exit runs/probes/mirror_dpl.tcl
read_db $::env(MIRROR_ODB)
set_thread_count $::env(MIRROR_THREADS)
detailed_placement
optimize_mirroring
set out [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [$inst getOrient]"
}
close $out
