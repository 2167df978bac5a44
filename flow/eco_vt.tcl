# THRESHOLD-VOLTAGE ECO ON THE ROUTED ECO DATABASE
# Reads the routed timing ECO (build/eco/okabena_flr.odb) and its SPEF and
# repairs the last misses by threshold-voltage swaps only. The R, L and SL
# cells of one function and size share one layout (footprint and pin
# shapes), so a swap needs no routing: the wires stay as they are.
#
# One corner a session (ECO_VT_CORNERS), as sign-off times one corner at a
# time. The port budgets take the register nearest the mean clock arrival
# over the corners loaded (at_mean_arrival), so with SS and FF in one
# session a port path had another reference register than sign-off's: run
# rel3, hold in shift from ring_in_node[1] read +5.3 ps here (SS and FF in
# one session) and -1.7 ps at FF in sign-off.
#
# Sessions (ECO_VT_MODE), one mode's constraints each, in this order:
# - func at SS (constraints/func.sdc): setup. Each R or L cell on a
#   path under the margin becomes SL, except cells listed in ECO_VT_KEEP
#   where that file exists. Run r9e: the ECO's setup repair at SS stopped
#   at -3.0 ps. Then the driver of each net with a pin over its slew limit
#   becomes SL. Where a round swaps nothing and setup is still under 2 ps,
#   the driver of the worst endpoint's clock pin moves one Vt step slower
#   (a later capture clock), kept only if slack and hold allow (run rel1:
#   -0.019 ps at SS on a path with every cell SL); a driver may take two
#   steps (SL to L to R), and may not take clock insertion or skew at SS
#   over their targets (CLOCK INSERTION AT SS below). The swaps are
#   written to ECO_VT_SWAPS.
# - func_hold at FF (constraints/func.sdc): hold with scan_en free. The
#   swaps of ECO_VT_SWAPS on the data path of a hold miss below the floor,
#   and a clock driver of its capture register that the func session
#   slowed, are set back.
# - shift at FF, then at SS (constraints/shift.sdc): hold in shift. Each
#   cell on a path under the margin moves one step slower (SL to L, L to
#   R); the cells are added to ECO_VT_KEEP. Run signoff_r9e: hold in shift
#   -15.5 ps at FF, -5.8 ps at TT (u_ring.u_status.held[24] to
#   err_status_ring[24]) after 162 swaps to SL, where the ECO route's
#   database read +9.4 ps at SS and FF before any swap (run r9f).
#
# The SDC is read after the SPEF: its port budgets take a register whose
# clock arrives at the mean as reference pin (at_mean_arrival), and read
# before the SPEF they took one on estimated arrivals. Run signoff_r9e:
# setup -8.3 ps at SS from qe_rx_ready, where this stage, reading the SDC
# first, had +2.8 ps.
#
# Checks, each a stop:
# - a cell whose footprint changed is set back to its old cell; a cell
#   added or removed stops the stage;
# - func and func_hold: hold (scan_en free, as sign-off's func mode times
#   the scan links too) may not end below 0 or below its value before:
#   swaps on the paths of a new hold miss are set back, up to three rounds.
# - shift: hold may not end below its value before.

set mode $::env(ECO_VT_MODE)
if {$mode ni {func func_hold shift}} { error "eco_vt: ECO_VT_MODE $mode is not func, func_hold or shift" }
set corners $::env(ECO_VT_CORNERS)
if {[llength $corners] == 0} { error "eco_vt: ECO_VT_CORNERS is empty" }
foreach corner $corners {
  if {$corner ni {ss ff}} { error "eco_vt: corner $corner in ECO_VT_CORNERS is not ss or ff" }
}
if {$mode eq "func" && $corners ne "ss"} { error "eco_vt: the func session repairs setup at ss alone, not at $corners" }
set swaps_file $::env(ECO_VT_SWAPS)
set keep_file $::env(ECO_VT_KEEP)
set input_odb $::env(ECO_VT_INPUT_ODB)
set output_odb $::env(ECO_VT_OUTPUT_ODB)
set report $::env(ECO_VT_REPORT)
set_thread_count $::env(ECO_VT_THREADS)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_VT_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $input_odb
set block [ord::get_db_block]
source flow/rename_brackets.tcl
# Wire RC as flow/eco.tcl sets it: the resizer needs it even where every
# net has extracted parasitics (RSZ-0089)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_VT_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_VT_SDC)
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "" base
  return $base
}
proc setup_ps {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc hold_ps {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }

# Paths as plain records {slack endpoint-pin endpoint-cell cells}, read
# before any swap: a swap followed by a timing query frees the paths that
# find_timing_paths returned, and reading one of them afterwards crashed
# OpenROAD (smoke test on run rel4's repair database: signal 11 in the
# clock leaf step, at the next endpoint after a step that was set back).
# Pins and cells stay valid across swaps. The slack is in the SDC's unit
# (ps), as -slack_max is.
proc path_records {args} {
  set records {}
  foreach path [find_timing_paths {*}$args] {
    set end_pin [get_property $path endpoint]
    set end_cell ""
    catch {set end_cell [get_cells -of_objects $end_pin]}
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # ports have no instance
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      lappend cells $cell
    }
    lappend records [list [get_property $path slack] $end_pin $end_cell $cells]
  }
  return $records
}

# CLOCK NETWORK
# Forward from u_pll/CLKOUT through buffers, the root mux and clock gates,
# as scripts/clock_report.tcl walks it: every flop clock pin and every
# SRAM pin reached is a sink.
proc clock_network {} {
  global clock_sinks clock_cells
  set clock_sinks {}
  # cells on the way (buffers, the root mux, clock gates): database name -> 1
  set clock_cells [dict create]
  set visited [dict create]
  set pending [list [get_nets -of_objects [get_pins u_pll/CLKOUT]]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # an output left open has no net
    if {$net eq "" || $net eq "NULL" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      set master_name [$master getName]
      set pin_name [get_property $pin lib_pin_name]
      if {[$master isBlock]} {
        lappend clock_sinks $pin
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        if {$pin_name eq "CLK"} { lappend clock_sinks $pin }
      } elseif {[regexp {^ICG} $master_name] && $pin_name ne "CLK"} {
        continue
      } else {
        dict set clock_cells [[sta::sta_to_db_inst $cell] getName] 1
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend pending [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  if {[llength $clock_sinks] == 0} { error "eco_vt: no clock sink reached from u_pll/CLKOUT" }
}

# Vt of a master: 0 for R, 1 for L, 2 for SL (the fastest); -1 otherwise
proc vt_speed {master} {
  if {[regexp {_ASAP7_75t_SL$} $master]} { return 2 }
  if {[regexp {_ASAP7_75t_L$} $master]} { return 1 }
  if {[regexp {_ASAP7_75t_R$} $master]} { return 0 }
  return -1
}

set lines {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# the clock network, for the readings of insertion and skew
if {$mode eq "func"} { clock_network }
# the corners of this session, for the report
set corners_text [string toupper [join $corners " and "]]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set setup_before [setup_ps]
  unset_case_analysis [get_ports scan_en]
  set hold_before [hold_ps]
  lappend lines [format "before: setup WNS %.1f ps at SS (scan_en 0), hold WNS %.1f ps (scan_en free)" $setup_before $hold_before]
} elseif {$mode eq "shift"} {
  set hold_before [hold_ps]
  lappend lines [format "before: hold WNS %.1f ps in shift at %s" $hold_before $corners_text]
} else {
  # func_hold: the func session's swaps, one line each: cell, old master,
  # new master. STA cells by database name, looked up once for all cells
  # (STA's names escape brackets, the database's do not).
  set sta_cell [dict create]
  foreach cell [get_cells *] {
    dict set sta_cell [[sta::sta_to_db_inst $cell] getName] $cell
  }
  set func_swaps [dict create]
  set fh [open $swaps_file]
  foreach line [split [read $fh] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "eco_vt: line '$line' of $swaps_file is not: cell old new" }
    lassign $line name old new
    if {![dict exists $sta_cell $name]} { error "eco_vt: cell $name of $swaps_file is not in the design" }
    if {[dict get $before $name] ne $new} {
      error "eco_vt: cell $name is [dict get $before $name], not $new as $swaps_file says"
    }
    dict set func_swaps $name $old
  }
  close $fh
  # hold before the func session: its swaps set back, read, made again
  dict for {name old} $func_swaps {
    replace_cell [dict get $sta_cell $name] $old
  }
  set hold_before [hold_ps]
  dict for {name old} $func_swaps {
    replace_cell [dict get $sta_cell $name] [dict get $before $name]
  }
  set hold_entry [hold_ps]
  lappend lines [format "before the func session's %d swaps: hold WNS %.1f ps at %s (scan_en free); with them: %.1f ps" \
    [dict size $func_swaps] $hold_before $corners_text $hold_entry]
}

# HOLD IN SHIFT BY SWAPS TO A SLOWER VT
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
  } elseif {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}
set kept {}
if {$mode eq "shift"} {
  set hold_margin_ps 5.0
  for {set round 1} {$round <= 6} {incr round} {
    set round_swaps 0
    set touched [dict create]
    # -slack_max in the SDC's unit (ps)
    foreach record [path_records -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin_ps] {
      lassign $record slack end_pin end_cell cells
      # The capture register stays as it is: its Vt sets its own hold
      # time, not the data's delay. Smoke test on run rel4's tree database
      # (placement estimate): with capture registers swapped, 1,251 of the
      # 1,255 swaps at SS were SDFH flops and hold in shift at SS fell from
      # -131.5 to -147.0 ps (at FF from -125.6 to -130.0 ps); without them,
      # hold at FF went from -125.6 to -124.9 ps.
      foreach cell $cells {
        if {$cell eq $end_cell} continue
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        # one step a round for each cell
        if {[dict exists $touched $name]} continue
        set twin [slower_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        replace_cell $cell $twin
        dict set touched $name 1
        if {[lsearch -exact $kept $name] < 0} { lappend kept $name }
        incr round_swaps
      }
    }
    lappend lines [format "hold round %d: %d swaps to a slower Vt, hold WNS %.1f ps in shift at %s" $round $round_swaps [hold_ps] $corners_text]
    puts [lindex $lines end]
    if {$round_swaps == 0} break
  }
  # appended: the shift sessions at FF and at SS both add to the list
  set out [open $keep_file a]
  foreach name $kept { puts $out $name }
  close $out
}

if {$mode eq "func"} {
# Cells that the shift session slowed stay as they are
set keep [dict create]
if {[file exists $keep_file]} {
  set fh [open $keep_file]
  foreach name [split [read $fh] "\n"] {
    if {$name ne ""} { dict set keep $name 1 }
  }
  close $fh
}
lappend lines "cells kept from the shift session: [dict size $keep]"

# SETUP BY SWAPS
# The resizer's own swap repair (repair_timing -sequence vt_swap) stopped
# with a segmentation fault in its first pass on extracted parasitics (test
# on run r9's routed database, with and without a placement estimate under
# the SPEF). The swaps are made here: each round takes the worst path of
# every endpoint under the margin and swaps each R or L cell on it for its
# SL twin, until no path is under the margin or no cell is left to swap.
set setup_margin_ps 5.0
proc sl_twin {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} { return "" }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}
# SETUP BY A LATER CAPTURE CLOCK
# Run rel1: the swaps ended at -0.019 ps at SS (signoff_rel1) on
# u_tagtab.valid[6][22] to u_tagtab.offer_row[0], every cell of the path
# already SL. Where a round swaps nothing and setup at SS is under
# skew_target_ps, the driver of the worst endpoint's clock pin (its leaf
# buffer or clock gate) moves one step slower (SL to L, L to R): the capture
# clock of that leaf's registers comes later, and the paths that they launch
# lose as much. Endpoints under the target are tried worst first; a swap
# stays only where the endpoint's slack rises, setup WNS at SS does not
# fall and hold (scan_en free, at SS here; FF in the func_hold session)
# stays at or above skew_hold_floor, else it is set back and the next
# endpoint is tried. A driver whose step was kept may take one more step
# (SL to L, then L to R) in a later round: run rel3, leaf
# clkbuf_leaf_89_clock_trunk_net_0 SL to L took u_tagtab.offer_row[0] from
# -5.49 to -1.11 ps and the stage ended there. A driver whose step was set
# back is not tried again.
set skew_target_ps 2.0
proc end_slack_ps {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  return [get_property $path slack]
}
proc clock_leaf_step {} {
  global keep skew_hold_floor skew_tried skew_target_ps insertion_target_ps skew_bound_target_ps lines
  # endpoints under the target, worst first over all path groups;
  # -slack_max in the SDC's unit (ps)
  foreach record [path_records -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max $skew_target_ps] {
    lassign $record slack end_pin end_cell cells
    if {$end_cell eq ""} continue
    # registers and SRAMs of this design clock on CLK or clk
    set clock_pin ""
    foreach name {CLK clk} {
      set pin [get_pins -quiet -of_objects $end_cell -filter "lib_pin_name == $name"]
      if {$pin ne ""} { set clock_pin $pin; break }
    }
    if {$clock_pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $keep $name]} continue
    # skew_tried: 1 after a kept step, 2 when the driver is done
    set tries [expr {[dict exists $skew_tried $name] ? [dict get $skew_tried $name] : 0}]
    if {$tries >= 2} continue
    set old [[$inst getMaster] getName]
    set twin [slower_twin $old]
    if {$twin eq ""} {
      dict set skew_tried $name 2
      continue
    }
    set setup_was [setup_ps]
    set end_was [end_slack_ps $end_pin]
    unset_case_analysis [get_ports scan_en]
    lassign [insertion_max] insertion_was - skew_was
    set_case_analysis 0 [get_ports scan_en]
    replace_cell $cell $twin
    set setup_now [setup_ps]
    set end_now [end_slack_ps $end_pin]
    unset_case_analysis [get_ports scan_en]
    set hold_now [hold_ps]
    lassign [insertion_max] insertion_now - skew_now
    set_case_analysis 0 [get_ports scan_en]
    set what [format "clock leaf %s (%s) to %s for %s: its slack %.2f to %.2f ps, setup WNS %.2f to %.2f ps at SS, hold WNS %.1f ps, insertion %.1f to %.1f ps, skew %.1f to %.1f ps" \
      $name $old $twin [get_full_name $end_pin] $end_was $end_now $setup_was $setup_now $hold_now $insertion_was $insertion_now $skew_was $skew_now]
    # the endpoint gains, no other path falls below the worst slack before,
    # and the latest insertion and the skew stay under their targets (or
    # where they were)
    if {$end_now > $end_was + 0.1 && $setup_now >= $setup_was && $hold_now >= $skew_hold_floor
        && $insertion_now <= max($insertion_target_ps, $insertion_was)
        && $skew_now <= max($skew_bound_target_ps, $skew_was)} {
      dict set skew_tried $name [expr {$tries + 1}]
      lappend lines $what
      puts $what
      return 1
    }
    dict set skew_tried $name 2
    replace_cell $cell $old
    lappend lines "$what; set back"
    puts [lindex $lines end]
  }
  return 0
}
# hold may fall to 2 ps, or stay at its value before where that was lower
set skew_hold_floor [expr {min(2.0, $hold_before)}]
set skew_tried [dict create]
set skew_swaps 0

# CLOCK INSERTION AT SS
# The specification bounds insertion from u_pll/CLKOUT to every flop and
# SRAM clock pin at 350 ps and skew at 80 ps; scripts/clock_report.tcl
# judges them on the final database at SS, without derates. Run rel3:
# 355.0 ps at SS on u_tagtab.g_bank[4].u_bank.u_macro/rclk, where rel1 and
# rel2 read 341.1 ps on the same pin after the same tree. The latest sinks
# are SRAM clock pins, and their clock paths are SL from the root mux to
# the SRAM's feed buffer (smoke test on run rel4's second global route:
# tag bank 4 and payload macro 0, AO21x2, BUFx24 and BUFx16f, all SL; 589
# of the 3,554 clock cells are not SL, none of them on those paths), so no
# swap here can make the latest clock earlier. The clock leaf step below makes a
# leaf later; it may not take the latest insertion over
# insertion_target_ps or the skew over skew_bound_target_ps (or further
# over, where they were over before). Insertion and skew are read before
# and after the session. Arrivals carry the SDC's late derate on every
# cell and net of a clock path (the SRAMs' own derate is on their arcs
# after the clock pin), so insertion is arrival / derate.
set insertion_target_ps 345.0
set skew_bound_target_ps 77.0
proc sdc_late_derate {sdc} {
  set fh [open $sdc]
  set text [read $fh]
  close $fh
  set values {}
  foreach kind {cell_delay net_delay} {
    set found [regexp -all -line -inline "^\\s*set_timing_derate\\s+-late\\s+-$kind\\s+(\[0-9.\]+)\\s*$" $text]
    if {[llength $found] != 2} {
      error "eco_vt: $sdc has [expr {[llength $found] / 2}] global set_timing_derate -late -$kind lines, not 1"
    }
    lappend values [lindex $found 1]
  }
  if {[lindex $values 0] != [lindex $values 1]} { error "eco_vt: late cell and net derates differ in $sdc: $values" }
  return [lindex $values 0]
}
set late_derate [sdc_late_derate $::env(ECO_VT_SDC)]
# the latest sink and the skew: {insertion-ps pin skew-ps}
proc insertion_max {} {
  global clock_sinks late_derate
  set worst ""
  set worst_pin ""
  set earliest ""
  foreach pin $clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} { error "eco_vt: no clock arrival at [get_full_name $pin]" }
    set value [expr {$arrival / $late_derate}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set worst_pin $pin
    }
    if {$earliest eq "" || $value < $earliest} { set earliest $value }
  }
  return [list $worst $worst_pin [expr {$worst - $earliest}]]
}
lassign [insertion_max] insertion_before insertion_before_pin skew_before
lappend lines [format "clock insertion at SS before: %.1f ps at %s, skew %.1f ps (%d sinks; late derate %s divided out)" \
  $insertion_before [get_full_name $insertion_before_pin] $skew_before [llength $clock_sinks] $late_derate]
puts [lindex $lines end]
set not_sl 0
foreach name [dict keys $clock_cells] {
  if {[vt_speed [[[$block findInst $name] getMaster] getName]] != 2} { incr not_sl }
}
lappend lines "clock cells from u_pll/CLKOUT to the sinks: [dict size $clock_cells], of which not SL: $not_sl"
puts [lindex $lines end]

set_case_analysis 0 [get_ports scan_en]
for {set round 1} {$round <= 20} {incr round} {
  set round_swaps 0
  # -slack_max in the SDC's unit (ps)
  foreach record [path_records -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin_ps] {
    lassign $record slack end_pin end_cell cells
    foreach cell $cells {
      # The instance is taken as an object: STA's names escape brackets
      # (valid\[0\]), the database's do not, and a lookup by name missed
      # every such cell (run r9e: 95 swaps, the capture flops
      # u_tagtab.offer_row[*] left at L).
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $keep [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      set twin [sl_twin $master]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      incr round_swaps
    }
  }
  lappend lines [format "setup round %d: %d swaps, setup WNS %.1f ps at SS (scan_en 0)" $round $round_swaps [setup_ps]]
  puts [lindex $lines end]
  if {$round_swaps == 0} {
    if {[setup_ps] >= $skew_target_ps || ![clock_leaf_step]} break
    incr skew_swaps
  }
}
lappend lines "clock leaves swapped to a slower Vt: $skew_swaps"
unset_case_analysis [get_ports scan_en]
lassign [insertion_max] insertion_after insertion_after_pin skew_after
lappend lines [format "clock insertion at SS after the setup rounds: %.1f ps at %s, skew %.1f ps" \
  $insertion_after [get_full_name $insertion_after_pin] $skew_after]

# SLEW BY SWAPS
# Run signoff_r9e: slew 0.335 ns at SS against 0.32 on 4 pins after the
# ECO (its repair_design worked to 20% under the limit on placement
# estimates of the new nets). The driver of each net with a pin over the
# limit becomes SL (a stronger output stage in the same layout), unless the
# shift session slowed it.
set slew_swaps 0
set slew_report [file rootname $report]_slew.rpt
report_check_types -max_slew -violators > $slew_report
set fh [open $slew_report]
set slew_text [read $fh]
close $fh
set slew_pins 0
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  incr slew_pins
  # brackets in a name would be read as a pattern
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[catch {get_cells -of_objects $driver} cell] || $cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $keep [$inst getName]]} continue
    set twin [sl_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    replace_cell $cell $twin
    incr slew_swaps
  }
}
lappend lines "slew: $slew_pins pin lines over the limit read, $slew_swaps drivers swapped to SL"
}

# FOOTPRINTS
# Cells set back to their old master where the footprint changed.
set db [ord::get_db]
set swapped [dict create]
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: cell $name was added"
  }
  set old [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$old eq $now} continue
  if {[footprint $old] ne [footprint $now]} {
    $inst swapMaster [$db findMaster $old]
    incr restored
  } else {
    dict set swapped $name $old
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco_vt: [expr {[dict size $before] - [llength [$block getInsts]]}] cells were removed"
}
lappend lines "threshold-voltage swaps: [dict size $swapped]; size changes set back: $restored"

# HOLD
# A swap to a faster cell can only shorten a path. Swaps on the paths of
# hold misses below the floor (0, or the value before if that was lower)
# are set back. A clock driver that the func session slowed (a later
# capture clock) is set back where a path to one of its registers is under
# leaf_floor (2 ps, as the func session's clock leaf step allows, or the
# value before if that was lower); a clock driver that a swap made faster
# (the slew step) stays, since setting it back makes the capture later. In
# the func_hold session the swaps are those of the func session.
if {$mode eq "func_hold"} { set swapped $func_swaps }
set hold_floor [expr {min(0.0, $hold_before)}]
set leaf_floor [expr {min(2.0, $hold_before)}]
if {$mode eq "shift"} {
  set hold_floor $hold_before
  set leaf_floor $hold_before
}
set leaf_back 0
for {set round 1} {$round <= 3 && [hold_ps] < $leaf_floor} {incr round} {
  set back 0
  # -slack_max in the SDC's unit (ps)
  foreach record [path_records -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $leaf_floor] {
    lassign $record slack end_pin end_cell cells
    if {$mode ne "shift"} {
      # the driver of the capture register's clock pin (CLK or clk)
      if {$end_cell ne ""} {
        foreach pin_name {CLK clk} {
          set clock_pin [get_pins -quiet -of_objects $end_cell -filter "lib_pin_name == $pin_name"]
          if {$clock_pin eq ""} continue
          foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
            set driver_cell [get_cells -of_objects $driver]
            set driver_inst [sta::sta_to_db_inst $driver_cell]
            set driver_name [$driver_inst getName]
            # only a driver that was slowed (a later capture clock)
            if {[dict exists $swapped $driver_name]
                && [vt_speed [[$driver_inst getMaster] getName]] < [vt_speed [dict get $swapped $driver_name]]} {
              replace_cell $driver_cell [dict get $swapped $driver_name]
              dict unset swapped $driver_name
              incr back
              incr leaf_back
            }
          }
        }
      }
    }
    if {$slack >= $hold_floor} continue
    foreach cell $cells {
      # database names as in the dict
      set inst_name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $swapped $inst_name]} {
        replace_cell $cell [dict get $swapped $inst_name]
        dict unset swapped $inst_name
        incr back
      }
    }
  }
  lappend lines "hold round $round: $back swaps set back"
  if {$back == 0} break
}
if {$mode ne "shift"} { lappend lines "clock drivers set back: $leaf_back" }

# the func session's swaps, for the func_hold session
if {$mode eq "func"} {
  set out [open $swaps_file w]
  dict for {name old} $swapped {
    puts $out [list $name $old [[[$block findInst $name] getMaster] getName]]
  }
  close $out
}

if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set setup_after [setup_ps]
  unset_case_analysis [get_ports scan_en]
  set hold_after [hold_ps]
  lappend lines [format "after: setup WNS %.1f ps at SS (scan_en 0), hold WNS %.1f ps (scan_en free); swaps kept: %d" \
    $setup_after $hold_after [dict size $swapped]]
} elseif {$mode eq "func_hold"} {
  set hold_after [hold_ps]
  lappend lines [format "after: hold WNS %.1f ps at %s (scan_en free); func session's swaps kept: %d of %d; setup is not read in this session" \
    $hold_after $corners_text [dict size $swapped] [dict size $func_swaps]]
} else {
  set hold_after [hold_ps]
  lappend lines [format "after: hold WNS %.1f ps in shift at %s; swaps kept: %d" $hold_after $corners_text [dict size $swapped]]
}
set out [open $report w]
puts $out "threshold-voltage ECO ($mode mode) of [file tail $input_odb] by flow/eco_vt.tcl (extracted parasitics of every net)"
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
if {$hold_after < $hold_floor} {
  error "eco_vt: hold WNS [format %.1f $hold_after] ps below [format %.1f $hold_floor] ps after the swaps"
}
write_db $output_odb
