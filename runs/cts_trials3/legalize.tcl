# Legalize a tree database as the repair stage does (detailed_placement),
# without timing repair; for a global-route judge of a trial tree only.
set_thread_count 4
foreach lib $::env(LEG_LIBERTY) {
  read_liberty $lib
}
read_db $::env(LEG_INPUT_ODB)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
detailed_placement
check_placement
write_db $::env(LEG_OUTPUT_ODB)
