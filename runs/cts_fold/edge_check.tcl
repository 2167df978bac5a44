# Strip edges of flow/cts.tcl (derived from the fakeram_256x128 columns)
# against the numbers trial t11 used (x 90.4 110.5 144.0 um, y 122.7 178.7
# 234.7 um): every register of the scan database is put in a strip both
# ways, and the registers put differently are counted. Nothing is written.
read_db /var/cache/okabena/build/scan/okabena_flr.odb
set block [ord::get_db_block]
proc um {v} { return [ord::microns_to_dbu $v] }
proc in_um {v} { return [format %.3f [ord::dbu_to_microns $v]] }
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# As in flow/cts.tcl, STRIPS.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set columns {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box mx0 my0 mx1 my1
  if {[llength $columns] > 0 && $mx0 <= [lindex $columns end 2] + [um 1.0]} {
    lassign [lindex $columns end] cx0 cy0 cx1 cy1
    lset columns end [list $cx0 [expr {min($cy0, $my0)}] [expr {max($cx1, $mx1)}] [expr {max($cy1, $my1)}]]
  } else {
    lappend columns $box
  }
}
lassign [lindex $columns 0] west_x0 west_y0 west_x1 west_y1
lassign [lindex $columns 1] east_x0 east_y0 east_x1 east_y1
set strip_south [expr {min($west_y0, $east_y0)}]
set column_top [expr {max($west_y1, $east_y1)}]
set ne_cut_1 [expr {$strip_south + round(($column_top - $strip_south) / 3.0)}]
set ne_cut_2 [expr {$strip_south + round(2 * ($column_top - $strip_south) / 3.0)}]
set derived [list $west_x1 $east_x0 $east_x1 $strip_south $ne_cut_1 $ne_cut_2]
set t11 [list [um 90.4] [um 110.5] [um 144.0] [um 122.7] [um 178.7] [um 234.7]]
puts "columns: [llength $columns]"
puts "derived (um):     [lmap v $derived {in_um $v}]"
puts "derived (0.1 um): [lmap v $derived {format %.1f [ord::dbu_to_microns $v]}]"
puts "t11 (um):         [lmap v $t11 {in_um $v}]"

proc strip {edges x y} {
  lassign $edges mid_x0 mid_x1 ne_x0 south cut_1 cut_2
  if {$y < $south} { return "" }
  if {$x >= $mid_x0 && $x < $mid_x1} { return MID }
  if {$x >= $ne_x0} { return [expr {$y < $cut_1 ? "NE1" : ($y < $cut_2 ? "NE2" : "NE3")}] }
  return ""
}
set counts [dict create]
set differ 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  set a [strip $derived $x $y]
  set b [strip $t11 $x $y]
  dict incr counts "$a"
  if {$a ne $b} {
    incr differ
    puts "differs: [$inst getName] at [in_um $x] [in_um $y] um: derived '$a', t11 '$b'"
  }
}
dict for {k v} $counts { puts "registers in '[expr {$k eq "" ? "other" : $k}]': $v" }
puts "registers put in a different strip: $differ"
