# Figures of a routed database: utilization, cell count against the planned
# 48,000, SLVT share against 28%. Fillers are left out of every figure; taps
# count in the area, as in the placement report (flow/place.tcl).
# Usage: FIGURES_ODB=x.odb openroad -no_init -exit scripts/layout_figures.tcl

set planned 108000
set slvt_limit 28.0
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set area 0.0
set cells 0
set fillers 0
set taps 0
set buffers 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr fillers
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  if {[string match TAPCELL* $name]} { incr taps }
  if {[regexp {^(BUF|HB|TIE)} $name]} { incr buffers }
  if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} {
  error "no standard cells in $::env(FIGURES_ODB)"
}
set logic [expr {$cells - $taps - $buffers}]
puts "layout_figures: [file tail $::env(FIGURES_ODB)]"
puts [format "utilization_pct %.2f (cells, taps and macros over the core, %.1f um2)" [expr {100.0 * $area / $core_area}] $core_area]
puts [format "standard_cells %d (taps %d, buffers and ties %d, fillers %d not counted)" $cells $taps $buffers $fillers]
puts [format "logic_cells %d; standard cells %.2f x the planned %d" $logic [expr {double($cells) / $planned}] $planned]
puts [format "slvt_share_pct %.2f of standard cells, bound %.0f %s" [expr {100.0 * $slvt / $cells}] $slvt_limit \
  [expr {100.0 * $slvt / $cells <= $slvt_limit ? "ok" : "MISS"}]]
puts "macros $macros"
