# SUPPLY PATCH FOR THE fakeram7_64x28 MACROS
# The two fakeram7_64x28 of the host-request table are stacked (u_high on
# u_low) and the core grid's M6 VDD strap at y = 61.929 um runs along their
# seam. The floorplan's SRAM grid trimmed both macros' M5 VDD straps short of
# the seam (at 60.000 and 64.517 um), so neither reached an M6 VDD strap and
# their VDD pins were cut off from the grid (signoff grid and macros checks on
# the tree database of run cts, a59baa2; VSS was joined). This patch extends
# each M5 VDD strap over such a macro to the nearest M6 VDD strap and puts the
# grid's own M5-M6 via at the crossing. Sourced by the routing stage before
# global routing.
# Since the grid of flow/pdn.tcl gives these macros M6 straps of their own
# (grid sram_hrt), every such M5 VDD strap already crosses an M6 VDD strap:
# those are left alone, and the patch then adds nothing.
set patch_block [ord::get_db_block]
set patch_net [$patch_block findNet VDD]
set patch_m5 [[ord::get_db_tech] findLayer M5]

# M5 and M6 boxes of VDD's special wiring
set patch_m5_boxes {}
set patch_m6_boxes {}
foreach swire [$patch_net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} continue
    set layer [[$sbox getTechLayer] getName]
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    if {$layer eq "M5"} { lappend patch_m5_boxes $box }
    if {$layer eq "M6"} { lappend patch_m6_boxes $box }
  }
}

set patch_wire [odb::dbSWire_create $patch_net ROUTED]
set patch_count 0
set patch_on_grid 0
# Stacked macros share the M6 strap: each strap piece is extended once and
# each crossing gets one via.
set done {}
set vias {}
foreach inst [$patch_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  set macro [$inst getBBox]
  set center_y [expr {([$macro yMin] + [$macro yMax]) / 2}]
  # Nearest M6 VDD strap to the macro's centre
  set strap ""
  set best 1e18
  foreach box $patch_m6_boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {abs(($y0 + $y1) / 2 - $center_y)}]
    if {$distance < $best} {
      set best $distance
      set strap $box
    }
  }
  if {$strap eq "" || $best > 11000} {
    error "supply patch: no M6 VDD strap within 11 um of [$inst getName]"
  }
  lassign $strap sx0 sy0 sx1 sy1
  # The M5 VDD straps over the macro, each with the via where it crosses
  set joined 0
  foreach box $patch_m5_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < [$macro xMin] || $x1 > [$macro xMax]} continue
    if {$y1 < [$macro yMin] - 2000 || $y0 > [$macro yMax] + 2000} continue
    if {$y1 - $y0 > 20000} continue
    if {"$x0 $y0" in $done} continue
    lappend done "$x0 $y0"
    # A strap that crosses an M6 VDD strap already is on the grid
    set crossed 0
    foreach m6 $patch_m6_boxes {
      lassign $m6 mx0 my0 mx1 my1
      if {$mx0 <= $x0 && $mx1 >= $x1 && $my0 >= $y0 && $my1 <= $y1} {
        set crossed 1
        break
      }
    }
    if {$crossed} {
      incr patch_on_grid
      continue
    }
    # The grid's M5-M6 via for a strap of this width on a 0.288 um M6 strap
    set width [expr {$x1 - $x0}]
    set patch_via NULL
    foreach via [$patch_block getVias] {
      if {[string match "via5_6_${width}_288_*" [$via getName]]} {
        set patch_via $via
      }
    }
    if {$patch_via eq "NULL"} {
      error "supply patch: no M5-M6 via via5_6_${width}_288_* in the grid"
    }
    set ny0 [expr {min($y0, $sy0)}]
    set ny1 [expr {max($y1, $sy1)}]
    odb::dbSBox_create $patch_wire $patch_m5 $x0 $ny0 $x1 $ny1 STRIPE
    if {"$x0 $sy0" ni $vias} {
      lappend vias "$x0 $sy0"
      odb::dbSBox_create $patch_wire $patch_via [expr {($x0 + $x1) / 2}] [expr {($sy0 + $sy1) / 2}] STRIPE
    }
    incr patch_count
    incr joined
  }
  puts "supply patch: [$inst getName]: $joined M5 VDD straps joined to the M6 strap at [expr {$sy0 / 1000.0}] um"
}
if {$patch_count + $patch_on_grid == 0} {
  error "supply patch: no M5 VDD strap found over a fakeram7_64x28"
}
puts "supply patch: $patch_on_grid M5 VDD straps over fakeram7_64x28 already on an M6 VDD strap, $patch_count joined"
