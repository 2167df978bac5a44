# Probe: optimize_mirroring on a saved database, then one line per instance
# (name orientation). MIRROR_ODB, MIRROR_THREADS, MIRROR_OUT:
# MIRROR_ODB=<db> MIRROR_THREADS=8 MIRROR_OUT=<text> openroad -no_init -exit runs/probes/mirror.tcl
read_db $::env(MIRROR_ODB)
set_thread_count $::env(MIRROR_THREADS)
optimize_mirroring
set out [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [$inst getOrient]"
}
close $out
