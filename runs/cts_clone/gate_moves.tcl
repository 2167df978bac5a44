# Displacement of the clock gates between two databases (REF_ODB, the clone
# step's legalised output, and TREE_ODB, after the tree), in um.
set ref_db [odb::dbDatabase_create]
odb::read_db $ref_db $::env(REF_ODB)
set tree_db [odb::dbDatabase_create]
odb::read_db $tree_db $::env(TREE_ODB)
set ref [[$ref_db getChip] getBlock]
set tree [[$tree_db getChip] getBlock]
set moved 0
set count 0
set worst 0
set rows {}
foreach inst [$ref getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set other [$tree findInst [$inst getName]]
  if {$other eq "NULL"} continue
  incr count
  lassign [$inst getLocation] x y
  lassign [$other getLocation] x2 y2
  set d [expr {(abs($x2 - $x) + abs($y2 - $y)) / 1000.0}]
  if {$d > 0} { incr moved }
  if {$d > $worst} { set worst $d }
  lappend rows [list $d [$inst getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [expr {$x2/1000.0}] [expr {$y2/1000.0}]]
}
puts [format "gate_moves: %d gates, %d moved by the tree stage, largest move %.2f um" $count $moved $worst]
foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {[info exists ::env(TOP)] ? $::env(TOP) - 1 : 9}]] { puts "  $r" }
