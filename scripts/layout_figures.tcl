# Figures of a routed database: utilization, cell count against the planned
# 108,000, SLVT share against 28%. Fillers are left out of every figure; taps
# count in the area, as in the placement report (flow/place.tcl).
# The last line is LAYOUT FIGURES PASS or LAYOUT FIGURES FAIL with its
# reasons; the script exits 1 on a fail: an SLVT share over the bound, or a
# figure it cannot read (no database, no block, no core area, no standard
# cells).
# Usage: FIGURES_ODB=x.odb openroad -no_init -exit scripts/layout_figures.tcl

set planned 108000
set slvt_limit 28.0

proc fail_now {reason} {
  puts "LAYOUT FIGURES FAIL: $reason"
  exit 1
}

if {![info exists ::env(FIGURES_ODB)]} {
  fail_now "FIGURES_ODB is not set"
}
set odb $::env(FIGURES_ODB)
puts "layout_figures: [file tail $odb]"
if {[catch {read_db $odb} message]} {
  fail_now "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "$odb holds no block"
}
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

# FIGURES
# A figure that cannot be read is printed as "unread" and fails the check.
set failures {}
if {$core_area > 0.0} {
  puts [format "utilization_pct %.2f (cells, taps and macros over the core, %.1f um2)" [expr {100.0 * $area / $core_area}] $core_area]
} else {
  puts "utilization_pct unread (no core area: the database has no rows)"
  lappend failures "utilization unread (no core area)"
}
set logic [expr {$cells - $taps - $buffers}]
puts [format "standard_cells %d (taps %d, buffers and ties %d, fillers %d not counted)" $cells $taps $buffers $fillers]
if {$cells > 0} {
  puts [format "logic_cells %d; standard cells %.2f x the planned %d" $logic [expr {double($cells) / $planned}] $planned]
  set share [expr {100.0 * $slvt / $cells}]
  if {$share <= $slvt_limit} {
    set verdict ok
  } else {
    set verdict MISS
    lappend failures [format "SLVT share %.2f%% over %.0f%%" $share $slvt_limit]
  }
  puts [format "slvt_share_pct %.2f of standard cells, bound %.0f %s" $share $slvt_limit $verdict]
} else {
  puts "slvt_share_pct unread (no standard cells)"
  lappend failures "SLVT share unread (no standard cells)"
}
puts "macros $macros"

# VERDICT
if {[llength $failures] > 0} {
  fail_now [join $failures "; "]
}
puts "LAYOUT FIGURES PASS"
