# Print the die, the core and every block instance's box (um) of the scan database.
read_db /var/cache/okabena/build/scan/okabena_flr.odb
set block [ord::get_db_block]
proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts "dbu per um: [[$block getDb] getTech] [[[$block getDb] getTech] getDbUnitsPerMicron]"
puts "die [box_um [$block getDieArea]]"
puts "core [box_um [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  puts "[$master getName] [$inst getName] [$inst getPlacementStatus] [box_um [$inst getBBox]]"
}
