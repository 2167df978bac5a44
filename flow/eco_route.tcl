# ROUTING OF THE TIMING ECO
# Reads build/eco/okabena_flr_repaired.odb (flow/eco.tcl: the nets that the
# repair touched have no wires), frees the access to their pins, routes them
# globally and in detail, fills and writes build/eco/okabena_flr.odb.
#
# Pin access (run eco1): the detailed router stopped 13 minutes into its
# first pass with DRT-1231, "Pin u_dpath.u_fdec.low[0][14]$_DFFE_PN_/SE
# does not have access point". The cell had not moved and had no neighbour
# within 0.5 um; its net had lost its wires in the ECO. The router raises
# this where none of a pin's access points lies inside the routing window
# that takes the pin. Here each pin gets at least 6 access points (the
# router's pin access, -min_access_points), and a pin that still stops the
# router has its cell moved by a few sites, the wires of the cell's nets
# removed, and the route starts again.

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
# its nets lose their wires.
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

# ECO_ROUTE_FULL=1: every signal and clock net loses its wires and the
# whole design is routed again from a new global route, so the detailed
# router runs in its normal mode, not the incremental one that stopped on
# DRT-1231 (runs eco1, eco2). Route1 took 1 h 55 min this way at 14 threads.
set full_route [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL) eq "1"}]
set freed {}
set moved {}
set pre_moved [list {u_dpath.u_fdec.low\[0\]\[14\]$_DFFE_PN_/SE}]
if {$full_route} {
  set pre_moved {}
  set cleared 0
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_route: full route, wires of $cleared nets removed"
}
# The pin that stopped the first route of this ECO (run eco1) is moved
# before an incremental route.
foreach pin $pre_moved {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} continue
  lappend freed {*}[move_cell $block $inst]
  lappend moved [$inst getName]
  puts "eco_route: [$inst getName] moved before the route"
}

# GLOBAL AND DETAILED ROUTE
# A new global route gives every net without wires its guides; the detailed
# router keeps the nets that still have wires (its first three passes skip
# them: RipUpMode INCR for nets with initial routing).
global_route -congestion_iterations 100 -congestion_report_file $output_dir/congestion.rpt -verbose
step_done global_route
# Should the router stop on a pin without access (DRT-1231), the pin named
# in its last message (this session's log, ECO_ROUTE_LOG) has its cell moved
# and the route starts again, at most four times.
set attempts 0
while {1} {
  incr attempts
  if {![catch {detailed_route -output_drc $output_dir/drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -min_access_points 6} message]} break
  if {![string match *DRT-1231* $message] || $attempts >= 4} {
    error "eco_route: detailed_route failed: $message"
  }
  set fh [open $::env(ECO_ROUTE_LOG)]
  set pin ""
  foreach line [split [read $fh] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $fh
  if {$pin eq ""} { error "eco_route: DRT-1231 without a pin name in $::env(ECO_ROUTE_LOG)" }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco_route: no instance for $pin" }
  set more [move_cell $block $inst]
  puts "eco_route: attempt $attempts stopped on $pin; cell moved, wires of [llength $more] nets removed"
  lappend moved [$inst getName]
  lappend freed {*}$more
  global_route -congestion_report_file $output_dir/congestion.rpt
}
step_done detailed_route
# Written before the fill, so that a failed fill costs no routing
write_db $output_dir/okabena_flr_unfilled.odb

source flow/fill.tcl
check_placement
source flow/supplies.tcl
write_db $output_dir/okabena_flr.odb
set out [open $output_dir/eco_route.rpt w]
puts $out "routing of the timing ECO ([file tail $input_odb]) by flow/eco_route.tcl"
puts $out "full route (ECO_ROUTE_FULL): $full_route"
puts $out "cells moved after DRT-1231: [llength $moved] ($moved)"
puts $out "nets whose wires were removed with them: [llength $freed]"
puts $out "detailed route attempts: $attempts"
puts $out "detailed route violations: [detailed_route_num_drvs]"
close $out
step_done write
