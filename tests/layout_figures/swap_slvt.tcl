# Bad input for scripts/layout_figures.tcl: a copy of a database in which
# RVT and LVT standard cells take their SLVT master (same footprint and pins)
# until SLVT is CASE_SLVT_PCT percent (default 40) of the standard cells.
# Usage: CASE_INPUT=x.odb CASE_OUTPUT=y.odb openroad -no_init -exit tests/layout_figures/swap_slvt.tcl

read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set target_pct 40.0
if {[info exists ::env(CASE_SLVT_PCT)]} {
  set target_pct $::env(CASE_SLVT_PCT)
}

# Standard cells as scripts/layout_figures.tcl counts them
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {[regexp {_(R|L)$} $name]} {
    lappend candidates $inst
  }
}
set wanted [expr {int(ceil($cells * $target_pct / 100.0))}]

set swapped 0
foreach inst $candidates {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  regsub {_(R|L)$} $name {_SL} slvt_name
  set slvt_master [$db findMaster $slvt_name]
  if {$slvt_master eq "NULL"} continue
  if {[$inst swapMaster $slvt_master]} {
    incr slvt
    incr swapped
  }
}
if {$slvt < $wanted} {
  error "swap_slvt: only $slvt of $cells cells SLVT, $wanted wanted"
}
puts [format "swap_slvt: %d cells swapped; SLVT %d of %d standard cells (%.2f%%)" $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $::env(CASE_OUTPUT)
