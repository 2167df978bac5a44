# ROUTING OF THE TIMING ECO
# Reads build/eco/okabena_flr_repaired.odb (flow/eco.tcl: the nets that the
# repair touched have no wires), routes the nets without wires globally and
# in detail, fills and writes build/eco/okabena_flr.odb.
#
# Two modes (ECO_ROUTE_FULL):
# - 0, incremental: only the nets without wires are routed; every other net
#   keeps its wires, and the detailed router runs in its incremental mode
#   (RipUpMode INCR on nets with initial routing, iterations 0 to 2).
# - 1, full: every signal and clock net loses its wires and the design is
#   routed again from a new global route (run eco3: 2 h 50 min, 12 threads).
# - Memory does not follow the thread count: the incremental mode reached
#   23.7 GB at 4 threads 14 minutes into its first pass (run eco4); run eco3
#   peaked at 25.9 GB at 12.
#
# DRT-1231 in the incremental mode ("Pin X does not have access point",
# runs eco1, eco2; cause in run eco4):
# - A routing window takes the pins of a net that keeps its wires from the
#   points of those wires that lie on a pin shape (a via, a wire end), and
#   then needs one of the pin's access points inside the window.
# - The first route leaves such points that are no access point: on r4's
#   ECO database 57 pins, all D, SE or SI of SDFHx1 (pins with an M2 strap),
#   each with a wire vertex on a gcell line across the strap, 3 or 9 dbu
#   from the nearest access point. Where a window edge of the router's first
#   three passes (offsets 0, -2 and -5 gcells) runs along that line, the
#   window holds the vertex and no access point, and the router stops
#   there: 35 of the 57 pins have such a window (1 in the first pass, 3 in
#   the second, 31 in the third; counted in run eco4, not routed). Their
#   nets are untouched and keep whole wires; guides play no part.
# - So the incremental mode computes pin access first (pin_access), checks
#   every kept landing against it, and removes the wires of each net with a
#   landing off the access points (landings.rpt); those nets are routed
#   again with the touched ones. Should the router still stop on DRT-1231,
#   the named pin's net loses its wires and the route starts again, with
#   the same pin access, at most four times. No cell moves in this mode.

set input_odb $::env(ECO_ROUTE_INPUT_ODB)
set output_dir $::env(ECO_ROUTE_OUTPUT_DIR)
set_thread_count $::env(ECO_ROUTE_THREADS)
read_db $input_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set start_time [clock seconds]
proc step_done {name} {
  puts "STEP $name done after [expr {[clock seconds] - $::start_time}] s"
}

source flow/supplies.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ECO_ROUTE_ADJUSTMENT)

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"}]
}

# A cell moves right by 4 sites, or left if that is taken or off the row;
# its nets lose their wires. Used by the full mode only.
proc move_cell {block inst} {
  set site [[$inst getMaster] getSite]
  set step [expr {4 * [$site getWidth]}]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  foreach dx [list $step [expr {-$step}] [expr {2 * $step}] [expr {-2 * $step}]] {
    set x0 [expr {[$box xMin] + $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set ob [$other getBBox]
      if {[$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin] && [$ob xMin] < $x1 && [$ob xMax] > $x0} {
        set free 0
        break
      }
    }
    if {!$free} continue
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $dx}] $ly
    set freed {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_net $net]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend freed $net
      }
    }
    return $freed
  }
  error "eco_route: no free place for [$inst getName]"
}

# The pin named by the router's last DRT-1231 in this session's log
# (ECO_ROUTE_LOG); the router's error message itself carries no pin.
proc last_drt1231_pin {} {
  set fh [open $::env(ECO_ROUTE_LOG)]
  set pin ""
  foreach line [split [read $fh] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $fh
  return $pin
}

# LANDING CHECK (incremental mode)
# Pin shapes of a standard cell, placed: {layer xl yl xh yh} ... (the
# cells' LEF origin is 0 0; rows use R0, MX, MY and R180 only).
proc pin_shapes {inst mterm} {
  lassign [$inst getLocation] lx ly
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0 { set a [list $x0 $y0 $x1 $y1] }
        MX { set a [list $x0 [expr {$h - $y1}] $x1 [expr {$h - $y0}]] }
        MY { set a [list [expr {$w - $x1}] $y0 [expr {$w - $x0}] $y1] }
        R180 { set a [list [expr {$w - $x1}] [expr {$h - $y1}] [expr {$w - $x0}] [expr {$h - $y0}]] }
        default { error "eco_route: orientation $orient of [$inst getName]" }
      }
      lassign $a ax0 ay0 ax1 ay1
      lappend shapes [list [$layer getName] [expr {$lx + $ax0}] [expr {$ly + $ay0}] \
        [expr {$lx + $ax1}] [expr {$ly + $ay1}]]
    }
  }
  return $shapes
}

# Points of a net's wire that can land on a pin: each via on both its
# layers, and both ends of each path. {layer x y} ...
proc wire_points {dec wire} {
  set points {}
  $dec begin $wire
  set layer ""
  set pt {}
  set path_started 0
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      # the last point of the path before
      if {$path_started && $pt ne ""} { lappend points [list $layer {*}$pt] }
      set layer [[$dec getLayer] getName]
      set path_started 0
      set pt {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set pt [$dec getPoint]
      } else {
        set pt [lrange [$dec getPoint_ext] 0 1]
      }
      if {!$path_started} {
        set path_started 1
        lappend points [list $layer {*}$pt]
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$dec getTechVia]
      } else {
        set via [$dec getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend points [list $bottom {*}$pt] [list $top {*}$pt]
      # the path goes on on the via's other layer
      if {$layer eq $bottom} { set layer $top } else { set layer $bottom }
    }
  }
  if {$path_started && $pt ne ""} { lappend points [list $layer {*}$pt] }
  return $points
}

# Every net that keeps its wires: its landings (wire points on a pin shape
# of one of its standard cells) against the access points stored by
# pin_access for that master pin, shifted by the cell's location. Writes
# each pin with a landing off the access points to the report and returns
# those pins' nets. Pins of blocks (SRAMs, PLL) are not checked.
proc landing_check {block report} {
  set aps [dict create]
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin eq "NULL"} continue
    set mterm [$mpin getMTerm]
    dict lappend aps "[[$mterm getMaster] getName]/[$mterm getName]/[$mpin getId]" [$ap getPoint]
  }
  set out [open $report w]
  puts $out "# net pin: landings off the access points (x y, dbu); access points of the pin"
  set dec [odb::dbWireDecoder]
  set flagged {}
  set n_land 0
  set n_off 0
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points [wire_points $dec $wire]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set mterm [$iterm getMTerm]
      set shapes [pin_shapes $inst $mterm]
      set landings {}
      foreach p $points {
        lassign $p pl px py
        foreach s $shapes {
          lassign $s sl x0 y0 x1 y1
          if {$sl eq $pl && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            lappend landings "$px $py"
            break
          }
        }
      }
      if {[llength $landings] == 0} continue
      incr n_land
      lassign [$inst getLocation] lx ly
      set placed {}
      foreach mpin [$mterm getMPins] {
        set key "[$master getName]/[$mterm getName]/[$mpin getId]"
        if {![dict exists $aps $key]} continue
        foreach a [dict get $aps $key] {
          lappend placed "[expr {[lindex $a 0] + $lx}] [expr {[lindex $a 1] + $ly}]"
        }
      }
      set off {}
      foreach l [lsort -unique $landings] {
        if {[lsearch -exact $placed $l] < 0} { lappend off $l }
      }
      if {[llength $off] > 0} {
        incr n_off
        puts $out "[$net getName] [$inst getName]/[$mterm getName]: {$off}; [llength $placed]"
        lappend flagged $net
      }
    }
  }
  close $out
  set flagged [lsort -unique $flagged]
  puts "eco_route: landing check: $n_land pins with kept landings, $n_off with a landing off the access points, [llength $flagged] nets"
  return $flagged
}

set full_route [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL) eq "1"}]
set freed {}
set moved {}
set drt1231_pins {}
set checked_nets {}
set attempts 0
if {$full_route} {
  # FULL MODE
  # Every signal and clock net loses its wires; the cell of a pin that
  # stops the router (DRT-1231) is moved by 4 sites and the route starts
  # again, at most four times.
  set cleared 0
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_route: full route, wires of $cleared nets removed"
  global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt -verbose
  step_done global_route
  while {1} {
    incr attempts
    if {![catch {detailed_route -output_drc $output_dir/drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -min_access_points 6} message]} break
    if {![string match *DRT-1231* $message] || $attempts >= 4} {
      error "eco_route: detailed_route failed: $message"
    }
    set pin [last_drt1231_pin]
    if {$pin eq ""} { error "eco_route: DRT-1231 without a pin name in $::env(ECO_ROUTE_LOG)" }
    lappend drt1231_pins $pin
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_route: no instance for $pin" }
    set more [move_cell $block $inst]
    puts "eco_route: attempt $attempts stopped on $pin; cell moved, wires of [llength $more] nets removed"
    lappend moved [$inst getName]
    lappend freed {*}$more
    global_route -congestion_report_file $output_dir/congestion.rpt
  }
} else {
  # INCREMENTAL MODE
  # Pin access with the router's defaults, as in the route that laid the
  # kept wires (flow/droute.tcl); the detailed route below reuses it.
  pin_access
  step_done pin_access
  set checked_nets [landing_check $block $output_dir/landings.rpt]
  foreach net $checked_nets {
    odb::dbWire_destroy [$net getWire]
  }
  lappend freed {*}$checked_nets
  step_done landing_check
  # The global route gives guides to the nets without wires only; the nets
  # with wires keep them.
  global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt -verbose
  step_done global_route
  while {1} {
    incr attempts
    if {![catch {detailed_route -output_drc $output_dir/drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -no_pin_access} message]} break
    if {![string match *DRT-1231* $message] || $attempts >= 4} {
      error "eco_route: detailed_route failed: $message"
    }
    set pin [last_drt1231_pin]
    if {$pin eq ""} { error "eco_route: DRT-1231 without a pin name in $::env(ECO_ROUTE_LOG)" }
    if {[lsearch -exact $drt1231_pins $pin] >= 0} { error "eco_route: DRT-1231 again on $pin" }
    lappend drt1231_pins $pin
    # The pin's net loses its wires (a port: the port's net). The cell's
    # other nets keep theirs: its clock pin is on a leaf net of the tree.
    if {[string match PIN/* $pin]} {
      set bterm [$block findBTerm [string range $pin 4 end]]
      if {$bterm eq "NULL"} { error "eco_route: no port for $pin" }
      set net [$bterm getNet]
    } else {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco_route: no instance for $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "eco_route: no pin $pin" }
      set net [$iterm getNet]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco_route: DRT-1231 on $pin, whose net has no wires to remove"
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco_route: attempt $attempts stopped on $pin; wires of its net [$net getName] removed"
    lappend freed $net
    global_route -congestion_report_file $output_dir/congestion.rpt
  }
}
step_done detailed_route
# Written before the fill, so that a failed fill costs no routing
write_db $output_dir/okabena_flr_unfilled.odb

# Signal nets of two pins or more left without wires (must be none)
set unrouted 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

source flow/fill.tcl
check_placement
source flow/supplies.tcl
write_db $output_dir/okabena_flr.odb
set out [open $output_dir/eco_route.rpt w]
puts $out "routing of the timing ECO ([file tail $input_odb]) by flow/eco_route.tcl"
puts $out "full route (ECO_ROUTE_FULL): $full_route"
puts $out "nets whose wires were removed for landings off the access points: [llength $checked_nets]"
puts $out "DRT-1231 pins met: [llength $drt1231_pins] ($drt1231_pins)"
puts $out "cells moved after DRT-1231: [llength $moved] ($moved)"
puts $out "nets whose wires were removed in this stage: [llength $freed]"
puts $out "detailed route attempts: $attempts"
puts $out "detailed route violations: [detailed_route_num_drvs]"
puts $out "signal nets of two pins or more without wires: $unrouted"
close $out
step_done write
