# TIMING ECO ON THE ROUTED DATABASE
# Reads build/route/okabena_flr.odb and its SPEF (flow/extract.tcl), splits
# the two die-wide tie nets, repairs slew and load, setup at SS (scan_en at
# 0) and hold at FF, moves only the new and resized cells, removes the wires
# of the touched nets and writes build/eco/okabena_flr_repaired.odb, which
# flow/eco_route.tcl routes.
#
# Why (run signoff on route1): setup -777 ps at SS on long nets that the
# placement estimate did not see (BUFx2 into 95 fF, 488 ps slew); hold
# -103 ps at FF on scan links; slew 9.0 ns on one TIEHIx1 net of 520 pins
# and one TIELOx1 net of 272 pins spread over the die.
#
# Hold: the HB delay cells are allowed as well (the platform's *xp* pattern
# bars them).

# Three sessions (ECO_MODE, ECO_STEP names the step's report), since one
# session holds one mode's constraints:
# - shift: hold at SS and FF under constraints/shift.sdc (test_clk on both
#   trees, scan_en and test_mode at 1), first, on the routed database and
#   its SPEF, so that every net it times has its extracted parasitics. Run
#   signoff_r8: hold -47.0 ps at SS in shift, ring-domain flops fed from the
#   core tree (u_ring.u_status.acknowledge to u_ack_sync.stage1): in shift
#   the ring tree comes about 65 ps late from its clock mux, and the flow's
#   other stages repair hold in func only.
# - func: the rest below, on the shift session's database. The nets that
#   the shift session changed have lost their wires and keep the SPEF's
#   parasitics under their old pins (a new buffer's pin on such a net has
#   no parasitic node); they are crossings into the ring domain, timed in
#   func by set_max_delay only.
# - shift again (step shift2) on the func session's database: the func
#   session repairs slew on the ring clock mux's test path (below), which
#   moves the ring tree in shift; hold in shift is repaired once more.
#   Nets changed by the earlier sessions keep stale SPEF parasitics or
#   placement estimates here.
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} { error "eco: ECO_MODE $mode is not func or shift" }
set step $::env(ECO_STEP)
set input_odb $::env(ECO_INPUT_ODB)
set output_odb $::env(ECO_OUTPUT_ODB)
set output_dir [file dirname $output_odb]
set sdc $::env(ECO_SDC)
set_thread_count $::env(ECO_THREADS)
file mkdir $output_dir

define_corners ss ff
foreach lib $::env(ECO_LIBERTY_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(ECO_LIBERTY_FF) {
  read_liberty -corner ff $lib
}
read_db $input_odb
set block [ord::get_db_block]
# Same names as the SPEF of flow/extract.tcl
source flow/rename_brackets.tcl

set start_time [clock seconds]
proc step_done {name} {
  puts "STEP $name done after [expr {[clock seconds] - $::start_time}] s"
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ECO_ADJUSTMENT)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc slack_line {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set line [format "%s: setup WNS %.1f ps, TNS %.2f ns, hold WNS %.1f ps" $label $setup [expr {$tns / 1000.0}] $hold]
  puts $line
  return $line
}

# Cells and nets before the repair: a net whose pins change, or whose cells
# move or change size, loses its wires and is routed again.
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Every edit to the netlist comes before the parasitics are estimated:
# the resizer refuses to start on nets changed after it (EST-0104).
remove_fillers
if {$mode eq "func"} {
# LONG CLOCK LEAVES
# Run signoff_r8: clock slew 105.6 ps at TT against 60 on 10 pins, worst
# u_dpath.u_rx_buffer.entry[1352]/CLK on clknet_2_0_0__188181__part_8_gclk:
# one BUFx16f leaf with 12 sinks in two groups 85 um apart (driver at
# 108,189 um; six sinks at 113,109), 30 ps of wire delay and 100.9 ps of
# slew at the far group on the routed SPEF (probe on r8's final database).
# Run r9 has 23 leaf nets whose farthest sink lies over 40 um from the
# driver, 8 of them over 75 um (u_cplbuf bank gates' 4-sink leaves and the
# part gates' leaves). Each such leaf buffer gets a copy of the same cell
# at the centre of its far sinks (over half the largest distance and over
# 20 um from the driver), fed from the leaf buffer's own input net: the far
# sinks keep the same number of stages, and the long wire moves up to a net
# with one load more. Where every register sink is far, the leaf buffer
# moves to them instead. Leaves driven by a clock gate directly are left
# and counted. Run before the parasitics are estimated (EST-0104).
set leaf_max_um 40.0
set leaf_near_um 20.0
set dbu [$block getDbUnitsPerMicron]
set leaf_lines {}
set leaf_split 0
set leaf_moved 0
# Cells moved here stay free in the legalization below
set leaf_unlocked [dict create]
set leaf_skipped 0
# Name of a new leaf buffer and its net: eco_leaf_N, or with a suffix when
# an earlier ECO round made that name already (the second ECO round, run
# rel5: dbInst_create returned NULL on eco_leaf_0_buf).
proc leaf_name {count} {
  global block
  set name "eco_leaf_$count"
  set round 2
  while {[$block findInst ${name}_buf] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name "eco_leaf_${count}_r$round"
    incr round
  }
  return $name
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drv ""
  set sinks {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set drv $it
    } elseif {[[$it getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ICG)} [[[$it getInst] getMaster] getName]]} {
      lappend sinks $it
    }
  }
  if {$drv eq "" || [llength $sinks] == 0} continue
  set dinst [$drv getInst]
  lassign [$dinst getLocation] dx dy
  set far_limit 0
  foreach it $sinks {
    lassign [[$it getInst] getLocation] sx sy
    set d [expr {double(abs($sx - $dx) + abs($sy - $dy)) / $dbu}]
    if {$d > $far_limit} { set far_limit $d }
  }
  if {$far_limit <= $leaf_max_um} continue
  set master [$dinst getMaster]
  set input [$dinst findITerm A]
  if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    incr leaf_skipped
    lappend leaf_lines "left: [$net getName], driver [$dinst getName] ([$master getName]), farthest sink [format %.1f $far_limit] um"
    continue
  }
  set cut [expr {max($leaf_near_um, $far_limit / 2.0)}]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach it $sinks {
    lassign [[$it getInst] getLocation] sx sy
    set d [expr {double(abs($sx - $dx) + abs($sy - $dy)) / $dbu}]
    if {$d > $cut} {
      lappend far $it
      incr sum_x $sx
      incr sum_y $sy
    }
  }
  # Every register sink far, in one group (all within leaf_max_um of
  # their centre): the leaf is one group away from its driver. The driver
  # moves to their centre, with the net's other loads (the tree builder's
  # dummy loads, clkload*) by the same offset; the long wire is then on the
  # driver's input net.
  # Every register sink far, in two groups (signoff_r9f: clock slew 70.1 ps
  # at TT on u_cplbuf.bank_function[4][7]/CLK, leaf clknet_1_1__leaf__102009_
  # with 2 + 2 sinks 97 um apart, whose driver r9f's ECO had moved to the
  # middle, 52 um from each group): the sinks are parted round the two
  # that lie farthest apart; the driver moves to the centre of the group
  # nearer to it and a copy serves the other group.
  if {[llength $far] == [llength $sinks]} {
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    set spread 0
    foreach it $sinks {
      lassign [[$it getInst] getLocation] sx sy
      set d [expr {double(abs($sx - $cx) + abs($sy - $cy)) / $dbu}]
      if {$d > $spread} { set spread $d }
    }
    set group_b {}
    if {$spread > $leaf_max_um && [llength $sinks] > 1} {
      # Seeds: the two sinks farthest apart
      set best -1
      foreach a $sinks {
        lassign [[$a getInst] getLocation] ax ay
        foreach b $sinks {
          lassign [[$b getInst] getLocation] bx by
          set d [expr {abs($ax - $bx) + abs($ay - $by)}]
          if {$d > $best} { set best $d; set seed_a $a; set seed_b $b }
        }
      }
      lassign [[$seed_a getInst] getLocation] ax ay
      lassign [[$seed_b getInst] getLocation] bx by
      # Seed a is the one nearer to the present driver: its group keeps it
      if {abs($bx - $dx) + abs($by - $dy) < abs($ax - $dx) + abs($ay - $dy)} {
        lassign [list $ax $ay $bx $by] bx by ax ay
      }
      set group_a {}
      set sum_x 0
      set sum_y 0
      set sum_bx 0
      set sum_by 0
      foreach it $sinks {
        lassign [[$it getInst] getLocation] sx sy
        if {abs($sx - $ax) + abs($sy - $ay) <= abs($sx - $bx) + abs($sy - $by)} {
          lappend group_a $it
          incr sum_x $sx
          incr sum_y $sy
        } else {
          lappend group_b $it
          incr sum_bx $sx
          incr sum_by $sy
        }
      }
      set cx [expr {$sum_x / [llength $group_a]}]
      set cy [expr {$sum_y / [llength $group_a]}]
    }
    set shift_x [expr {$cx - $dx}]
    set shift_y [expr {$cy - $dy}]
    $dinst setLocation $cx $cy
    dict set leaf_unlocked [$dinst getName] 1
    set moved_loads 0
    foreach it [$net getITerms] {
      if {$it eq $drv || [lsearch -exact $sinks $it] >= 0} continue
      set load [$it getInst]
      lassign [$load getLocation] lx ly
      $load setLocation [expr {$lx + $shift_x}] [expr {$ly + $shift_y}]
      dict set leaf_unlocked [$load getName] 1
      incr moved_loads
    }
    incr leaf_moved
    lappend leaf_lines "moved: [$net getName] ([llength $sinks] sinks, farthest [format %.1f $far_limit] um, [format %.1f $spread] um from their centre): [$dinst getName] by [format %.1f [expr {double(abs($shift_x) + abs($shift_y)) / $dbu}]] um to the centre of [expr {[llength $sinks] - [llength $group_b]}] sinks, $moved_loads other loads with it"
    if {[llength $group_b] == 0} continue
    set name [leaf_name $leaf_split]
    set copy [odb::dbInst_create $block $master ${name}_buf]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    $copy setLocation [expr {$sum_bx / [llength $group_b]}] [expr {$sum_by / [llength $group_b]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $copy_net
    foreach it $group_b {
      $it disconnect
      $it connect $copy_net
    }
    incr leaf_split
    lappend leaf_lines "split: [$net getName] (second group): [llength $group_b] sinks to ${name}_buf ([$master getName])"
    continue
  }
  set name [leaf_name $leaf_split]
  set copy [odb::dbInst_create $block $master ${name}_buf]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $copy_net
  foreach it $far {
    $it disconnect
    $it connect $copy_net
  }
  incr leaf_split
  lappend leaf_lines "split: [$net getName] ([llength $sinks] sinks, farthest [format %.1f $far_limit] um): [llength $far] sinks to ${name}_buf ([$master getName])"
}
puts "ECO: long clock leaves: $leaf_split split, $leaf_moved drivers moved, $leaf_skipped left"
foreach line $leaf_lines { puts "ECO leaf $line" }
step_done clock_leaves

# TIE CELLS
# One tie cell for each load, placed beside it (the flow had one TIEHIx1
# for 520 pins and one TIELOx1 for 272).
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 $tie
}
step_done repair_tie_fanout
}

# PARASITICS OF THE ROUTED WIRES
# The routed database's SPEF (flow/extract.tcl) for both corners; nets that
# the repair makes or changes are estimated by the resizer.
# The placement estimate is made first and the SPEF read over it: nets in
# the SPEF keep their extracted parasitics, and a net that the repair makes
# or changes is estimated from placement (without it the resizer times such
# nets with no wire at all: EST-0027).
estimate_parasitics -placement
read_spef -corner ss $::env(ECO_SPEF)
read_spef -corner ff $::env(ECO_SPEF)
# The SDC after the SPEF: its port budgets take a register whose clock
# arrives at the mean as reference pin (at_mean_arrival); read before, it
# took one on estimated arrivals (flow/eco_vt.tcl, run signoff_r9e).
set ::clock_tree_built 1
source $sdc
if {$mode eq "shift"} {
  # Shift mode: scan_en free, its own paths false. An ICG whose SE is held
  # at 1 passes no rising edge in OpenSTA, so with shift.sdc's case analysis
  # every register behind a clock gate goes untimed here, while sign-off
  # times them. Run signoff_r9f: hold -15.5 ps at FF in shift from
  # u_ring.u_status.held[24] (behind clock gate _188195__part_3) to
  # err_status_ring[24], where the Vt-swap ECO's shift session read +5.3 ps;
  # with scan_en free a probe on r9f's final database read -15.5 ps, as
  # sign-off did. No SE pin is a sign-off endpoint in either mode.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set lines {}
step_done read_spef
if {$mode eq "shift"} {
  # HOLD IN SHIFT AT SS AND FF
  # shift.sdc holds scan_en and test_mode at 1; its setup has the 10 ns
  # test_clk period, so hold buffers cannot cost setup here.
  # Margin ECO_SHIFT_HOLD_MARGIN ps (10 unless set; flow/route.mk gives
  # each round its own)
  set shift_hold_margin 10
  if {[info exists ::env(ECO_SHIFT_HOLD_MARGIN)] && $::env(ECO_SHIFT_HOLD_MARGIN) ne ""} {
    set shift_hold_margin $::env(ECO_SHIFT_HOLD_MARGIN)
  }
  lappend lines [slack_line "routed, extracted, shift mode"]
  lappend lines "hold margin in shift: $shift_hold_margin ps"
  repair_timing -hold -hold_margin $shift_hold_margin
  step_done repair_hold_shift_mode
  lappend lines [slack_line "after hold repair, shift mode"]
} else {
set_case_analysis 0 [get_ports scan_en]
lappend lines [slack_line "routed, extracted, scan_en 0"]
unset_case_analysis [get_ports scan_en]
lappend lines [slack_line "routed, extracted, scan_en free"]

# SLEW AND LOAD, scan_en free so that its tree is seen
# SLEW AND LOAD WITH MARGIN (issue 11, item 6)
# Run r4: nets repaired on one set of parasitics were over their limit on
# the next (single BUFx2 stages into 50 to 68 fF after the second global
# route, 843 slew misses at sign-off). Repair to 20% under the Liberty slew
# and capacitance limits and to 120 um of wire a driver at most, so that a
# later route's detour or layer change cannot push a net over.
set repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 120}
repair_design {*}$repair_design_args
step_done repair_design
# Again with test_mode free. Run signoff_r9: slew 0.52 ns at SS on
# u_clkrst.u_ring_mux/_4_/A2 (an INVx1 of test_mode, 100 um away) and over
# 0.32 ns on _4_/B (test_clk AND test_mode, 225 um away). func.sdc holds
# test_mode at 0, so the resizer takes both nets for constants and leaves
# them, while sign-off's slew check propagates slews through the case
# analysis. In func.sdc test_clk is no clock, so both are data nets here.
unset_case_analysis [get_ports test_mode]
repair_design {*}$repair_design_args
set_case_analysis 0 [get_ports test_mode]
step_done repair_design_test_mode_free
set_case_analysis 0 [get_ports scan_en]
lappend lines [slack_line "after repair_design, scan_en 0"]

# SETUP AT SS, scan_en 0
# 10 ps of margin: the touched nets are timed here on placement estimates
# and routed afterwards (run r8: our SPEF and sign-off's agreed to 0.1 ps
# on the unchanged nets, runs/correlation_r8.rst).
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 100
step_done repair_setup
lappend lines [slack_line "after setup repair, scan_en 0"]

# HOLD AT FF
# First with scan_en at 0 and setup kept; sign-off times the scan links in
# func as well, since the scan flops' SI arcs have no condition.
repair_timing -hold -hold_margin 10
step_done repair_hold_func
lappend lines [slack_line "after hold repair, scan_en 0"]
# Then with scan_en at 1: the shift paths, whose setup in the flow SDC is
# timed at the 1 ns core clock, while shift runs test_clk at 10 ns with 7 ns
# for a scan link (effective shift SDC of the sign-off run): setup
# violations of the flow SDC are allowed here.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 10 -allow_setup_violations
step_done repair_hold_shift
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
lappend lines [slack_line "after shift hold repair, scan_en 0"]
unset_case_analysis [get_ports scan_en]
}

# LEGALIZE THE CHANGED CELLS
# Unchanged cells are LOCKED, so that only new and resized cells move. A Vt
# swap keeps the footprint and pin shapes (the R, L and SL cells share one
# layout), so it counts as unchanged here and below: its cell stays and its
# nets keep their wires. In run eco1, which counted Vt swaps as changes,
# every scan_en leaf net behind a swapped buffer lost its wires, and the
# router stopped twice on SE pins of untouched flops (DRT-1231).
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "" base
  return $base
}
set changed 0
set locked {}
if {![info exists leaf_unlocked]} { set leaf_unlocked [dict create] }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $leaf_unlocked $name] && [dict exists $before_cells $name] && [footprint [lindex [dict get $before_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "ECO: $changed new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now "[footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
      if {![dict exists $before_cells [$inst getName]]} {
        set dirty 1
        break
      }
      set was [dict get $before_cells [$inst getName]]
      set was "[footprint [lindex $was 0]] [lrange $was 1 end]"
      if {$was ne $now} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets removed for rerouting"
# The resizer itself removes the wires of the nets it edits (run r9e's
# first shift session: 228 hold buffers, 0 nets counted above, 455 signal
# nets without wires in its database), so the nets to route are counted
# as the nets left without wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "ECO: $unrouted signal nets without wires, to route"

# WRITE THE REPAIRED DATABASE
# Routing of the touched nets is the next stage (flow/eco_route.tcl).
source flow/supplies.tcl
write_db $output_odb
set out [open $output_dir/eco_$step.rpt w]
puts $out "timing ECO step $step ($mode mode) of [file tail $input_odb] by flow/eco.tcl"
puts $out "new or resized cells: $changed; nets whose wires were removed here: $rerouted; signal nets without wires, to route: $unrouted"
puts $out "slack as the resizer sees it: extracted wires where unchanged, placement estimates on changed nets"
foreach line $lines {
  puts $out $line
}
if {$mode eq "func"} {
  puts $out "long clock leaves: $leaf_split split, $leaf_moved drivers moved, $leaf_skipped left"
  foreach line $leaf_lines { puts $out $line }
}
close $out
step_done write
