# Clock probe of one tree database (not a flow file).
# Environment: PROBE_ODB, PROBE_LIBERTY (one corner), PROBE_OUT (folder),
# PROBE_GRT (1: global-route guides in the database, as clock_report.tcl's
# CLOCK_GRT=1; else placement estimate with clock wires as M5).
# Clock set up as scripts/clock_report.tcl does it. Writes:
#   PROBE_OUT/sinks.tsv  pin, arrival ps, x, y, nearest gate above (or -), leaf driver
#   PROBE_OUT/groups.tsv per gate: gate, master, CLK arrival, flops, mean, max, min
#   PROBE_OUT/paths.txt  the latest and earliest sinks (and latest SRAM pin, latest
#                        ungated flop) walked up to u_pll/CLKOUT: per driver its cell,
#                        place, input and output arrival, stage delay, output slew,
#                        fanout, net capacitance, net box (width + height) and the
#                        Manhattan distance from the driver to the next pin.
set_thread_count 4
foreach lib $::env(PROBE_LIBERTY) {
  read_liberty $lib
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set out_dir $::env(PROBE_OUT)
file mkdir $out_dir

create_clock -name core_clk -period 1000 [get_pins u_pll/CLKOUT]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_load 6 [get_ports {clk_out_w clk_out_e}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(PROBE_GRT)] && $::env(PROBE_GRT) eq "1"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_worst_slack -max

proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return block }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return register }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  return logic
}
proc um {dbu} { return [format %.1f [expr {$dbu / 1000.0}]] }
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {iterm} {
  set v [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {$v eq ""} { return -1 }
  return $v
}
proc slew {iterm} {
  set v [get_property [get_pins [pin_name $iterm]] slew_max_rise]
  if {$v eq ""} { return -1 }
  return $v
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}
proc net_box {net} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}
proc net_cap {net} {
  # Pin plus wire capacitance of the net, fF, from the report of the timer.
  sta::redirect_string_begin
  report_net -digits 2 [$net getName]
  set text [sta::redirect_string_end]
  if {[regexp {Total capacitance:\s+([0-9.]+)} $text -> c]} { return $c }
  if {[regexp {Pin capacitance:\s+([0-9.]+)-?([0-9.]*)} $text -> c]} { return $c }
  return "?"
}

# SINKS, as clock_report.tcl, remembering the nearest gate above each sink.
set sinks {}
set gates [dict create]
set pending [list [list [[[$block findInst u_pll] findITerm CLKOUT] getNet] -]]
set visited [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net gate
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    switch [cell_class $inst] {
      register {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks [list $iterm $gate] }
      }
      block { lappend sinks [list $iterm $gate] }
      clock_gate {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set gates [$inst getName] $iterm
          lappend pending [list [[$inst getFirstOutput] getNet] [$inst getName]]
        }
      }
      default {
        lappend pending [list [[$inst getFirstOutput] getNet] $gate]
      }
    }
  }
}

set f [open $out_dir/sinks.tsv w]
puts $f "pin\tarrival_ps\tx_um\ty_um\tgate\tleaf\tkind"
set latest ""; set earliest ""; set latest_sram ""; set latest_free ""
set group [dict create]
foreach item $sinks {
  lassign $item iterm gate
  set a [arrival $iterm]
  lassign [center [$iterm getInst]] x y
  set leaf [[driver_of [$iterm getNet]] getInst]
  set kind [expr {[cell_class [$iterm getInst]] eq "block" ? "sram" : "flop"}]
  puts $f "[pin_name $iterm]\t[format %.1f $a]\t[um $x]\t[um $y]\t$gate\t[$leaf getName]\t$kind"
  if {$latest eq "" || $a > [lindex $latest 1]} { set latest [list $iterm $a] }
  if {$earliest eq "" || $a < [lindex $earliest 1]} { set earliest [list $iterm $a] }
  if {$kind eq "sram" && ($latest_sram eq "" || $a > [lindex $latest_sram 1])} { set latest_sram [list $iterm $a] }
  if {$gate eq "-" && $kind eq "flop" && ($latest_free eq "" || $a > [lindex $latest_free 1])} { set latest_free [list $iterm $a] }
  dict lappend group $gate $a
}
close $f

set f [open $out_dir/groups.tsv w]
puts $f "gate\tmaster\tclk_ps\tx_um\ty_um\tsinks\tmean_ps\tmin_ps\tmax_ps"
dict for {gate values} $group {
  set n [llength $values]
  set sum 0.0
  foreach v $values { set sum [expr {$sum + $v}] }
  set sorted [lsort -real $values]
  if {$gate eq "-"} {
    set master -; set clk -; set gx -; set gy -
  } else {
    set iterm [dict get $gates $gate]
    set master [[[$iterm getInst] getMaster] getName]
    set clk [format %.1f [arrival $iterm]]
    lassign [center [$iterm getInst]] gx gy
    set gx [um $gx]; set gy [um $gy]
  }
  puts $f [format "%s\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $gate $master $clk $gx $gy $n [expr {$sum / $n}] [lindex $sorted 0] [lindex $sorted end]]
}
close $f

proc walk {f title iterm} {
  puts $f "== $title: [pin_name $iterm] [format %.1f [arrival $iterm]] ps"
  puts $f [format "%-48s %-24s %13s %8s %8s %7s %6s %4s %7s %7s %7s" driver cell place_um in_ps out_ps stage slew fo cap_fF box_um dist_um]
  set sink $iterm
  while {1} {
    set net [$sink getNet]
    set drv [driver_of $net]
    if {$drv eq ""} break
    set inst [$drv getInst]
    set input ""
    foreach it [$inst getITerms] {
      if {[$it getIoType] eq "INPUT" && [$it getNet] ne "NULL" && [[$it getNet] getSigType] ne "POWER" && [[$it getNet] getSigType] ne "GROUND"} {
        set mterm [[$it getMTerm] getName]
        if {$mterm in {A CLK A1 A2 B}} {
          if {$input eq "" || $mterm eq "CLK"} { set input $it }
        }
      }
    }
    lassign [center $inst] x y
    lassign [center [$sink getInst]] sx sy
    set in_a [expr {$input eq "" ? 0.0 : [arrival $input]}]
    set out_a [arrival $drv]
    set fo [expr {[llength [$net getITerms]] - 1}]
    puts $f [format "%-48s %-24s %6s,%6s %8.1f %8.1f %7.1f %6.1f %4d %7s %7s %7s" \
      [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $in_a $out_a [expr {[arrival $sink] - $in_a}] [slew $drv] $fo [net_cap $net] [um [net_box $net]] [um [expr {abs($x - $sx) + abs($y - $sy)}]]]
    if {$input eq "" || [$inst getName] eq "u_pll"} break
    set sink $input
  }
  puts $f ""
}

set f [open $out_dir/paths.txt w]
walk $f "latest sink" [lindex $latest 0]
walk $f "earliest sink" [lindex $earliest 0]
walk $f "latest SRAM pin" [lindex $latest_sram 0]
walk $f "latest ungated flop" [lindex $latest_free 0]
close $f
puts "PROBE done: [llength $sinks] sinks"
