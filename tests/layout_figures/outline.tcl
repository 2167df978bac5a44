# A copy of a database with the project's outline and rows and nothing else
# placed: flow/floorplan.tcl's die and core (192.564 x 288.900 um inside a
# 2.16 um margin). It gives the synthesized database
# (build/synth/okabena_flr.odb, which has no rows) a core area, so that
# scripts/layout_figures.tcl can read every figure on it.
# Usage: OUTLINE_INPUT=x.odb OUTLINE_OUTPUT=y.odb openroad -no_init -exit tests/layout_figures/outline.tcl

read_db $::env(OUTLINE_INPUT)
set block [ord::get_db_block]
if {[llength [$block getRows]] > 0} {
  error "$::env(OUTLINE_INPUT) has rows already"
}
set margin 2.16
set core_width 192.564
set core_height 288.900
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "outline: [llength [$block getRows]] rows"
write_db $::env(OUTLINE_OUTPUT)
