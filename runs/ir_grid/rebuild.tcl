# GRID TRIAL: THE FINAL DATABASE WITH VDD AND VSS REBUILT
# Reads the final database, removes all special wiring of VDD and VSS,
# builds the grid of a trial script, optionally sources a supply patch, and
# writes the copy. VDDA and VSSA are kept as they are. Signal wires are left
# in place and are not looked at: new straps may short them, which does not
# matter to the IR estimate (the solver sees only the supply nets' shapes);
# such a copy is for scripts/ir_estimate.tcl only.
# Also writes:
#   shapes.txt  every VDD and VSS box (layer or via, corners in nm), sorted,
#               to compare with the final database's (shapes_final.txt)
#   tracks.rpt  signal tracks of M5, M6 and M7 that the supply straps take,
#               in % of each layer's tracks over the core
#
# Environment: TRIAL_GRID (grid script), TRIAL_PATCH (patch script or empty),
# TRIAL_DIR (output folder), TRIAL_ODB (default: the final database).

set input_odb /var/cache/okabena/build/final/okabena_flr.odb
if {[info exists ::env(TRIAL_ODB)]} { set input_odb $::env(TRIAL_ODB) }
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

read_db $input_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Every VDD and VSS box, one line each, sorted
proc dump_shapes {file} {
  set block [ord::get_db_block]
  set lines {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set name [[$box getTechVia] getName]
          } else {
            set name [$via getName]
          }
        } else {
          set name [[$box getTechLayer] getName]
        }
        lappend lines "$net_name $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  set out [open $file w]
  puts $out [join [lsort $lines] "\n"]
  close $out
  return [llength $lines]
}
puts "final database: [dump_shapes $trial_dir/shapes_final.txt] VDD and VSS boxes"

# The PLL keep-out as flow/floorplan.tcl sets it: the PLL plus 10 um
set pll_box [[$block findInst u_pll] getBBox]
set keepout_x1 [expr {[$pll_box xMax] / double($dbu) + 10.0}]
set keepout_y1 [expr {[$pll_box yMax] / double($dbu) + 10.0}]

# REBUILD
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
source $::env(TRIAL_GRID)
if {[info exists ::env(TRIAL_PATCH)] && $::env(TRIAL_PATCH) ne ""} {
  source $::env(TRIAL_PATCH)
}
puts "trial database: [dump_shapes $trial_dir/shapes.txt] VDD and VSS boxes"
write_db $trial_dir/okabena_flr.odb

# TRACKS TAKEN
# A signal track is taken where a minimum-width wire on it would come closer
# to a supply box than the spacing to a wide wire (0.072 um on M5, M6 and
# M7: the LEF spacing table's value for widths over the minimum). Taken
# lengths are merged per track, so overlapping boxes count once. Only the
# core area counts; via boxes are left out (they sit on the straps).
proc merged_length {intervals} {
  set total 0
  set end -1
  set start -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {$a > $end} {
      if {$end > $start} { incr total [expr {$end - $start}] }
      set start $a
      set end $b
    } elseif {$b > $end} {
      set end $b
    }
  }
  if {$end > $start} { incr total [expr {$end - $start}] }
  return $total
}

set core [$block getCoreArea]
set out [open $trial_dir/tracks.rpt w]
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set coords [$grid getGridX]
    set across_lo [$core xMin]; set across_hi [$core xMax]
    set along_lo [$core yMin]; set along_hi [$core yMax]
  } else {
    set coords [$grid getGridY]
    set across_lo [$core yMin]; set across_hi [$core yMax]
    set along_lo [$core xMin]; set along_hi [$core xMax]
  }
  set first [lindex $coords 0]
  set step [expr {[lindex $coords 1] - $first}]
  set reach [expr {72 + [$layer getWidth] / 2}]
  set core_tracks 0
  foreach coord $coords {
    if {$coord >= $across_lo && $coord <= $across_hi} { incr core_tracks }
  }
  set total_length [expr {double($core_tracks) * ($along_hi - $along_lo)}]
  set taken [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          set lo [$box xMin]; set hi [$box xMax]; set a [$box yMin]; set b [$box yMax]
        } else {
          set lo [$box yMin]; set hi [$box yMax]; set a [$box xMin]; set b [$box xMax]
        }
        set a [expr {max($a, $along_lo)}]
        set b [expr {min($b, $along_hi)}]
        if {$b <= $a} continue
        # tracks strictly within reach of the box's edges
        set i0 [expr {int(ceil(($lo - $reach - $first) / double($step)))}]
        set i1 [expr {int(floor(($hi + $reach - $first) / double($step)))}]
        for {set i $i0} {$i <= $i1} {incr i} {
          set coord [expr {$first + $i * $step}]
          if {$coord <= $lo - $reach || $coord >= $hi + $reach} continue
          if {$coord < $across_lo || $coord > $across_hi} continue
          dict lappend taken $i [list $a $b]
        }
      }
    }
  }
  set taken_length 0
  dict for {i intervals} $taken {
    incr taken_length [merged_length $intervals]
  }
  set line [format "%s: %.2f%% of %d tracks over the core taken (%.1f of %.1f track-mm)" \
    $layer_name [expr {100.0 * $taken_length / $total_length}] $core_tracks \
    [expr {$taken_length / 1.0e6}] [expr {$total_length / 1.0e6}]]
  puts $line
  puts $out $line
}
close $out
