# Bad input for scripts/layout_figures.tcl: a copy of a database without rows
# and with an empty core area, so that the utilization cannot be read.
# Usage: CASE_INPUT=x.odb CASE_OUTPUT=y.odb openroad -no_init -exit tests/layout_figures/no_core.tcl

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
$block setCoreArea [odb::Rect]
puts "no_core: core [[$block getCoreArea] dx] x [[$block getCoreArea] dy] dbu"
write_db $::env(CASE_OUTPUT)
