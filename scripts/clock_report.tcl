# SETTINGS
# CLOCK_ODB, CLOCK_CORNER (SS, TT or FF) and CLOCK_LIBERTY (that corner's
# views) are required; CLOCK_SPEF is read when given. The bounds are the
# specification's unless tightened here. CLOCK_GRT 1 times the database on
# its global-route guides.
set corner $::env(CLOCK_CORNER)
set max_insertion 350.0
set max_skew 80.0
set export_target 150.0
set export_tolerance 20.0
foreach {variable name} {CLOCK_MAX_INSERTION max_insertion CLOCK_MAX_SKEW max_skew CLOCK_EXPORT_TOLERANCE export_tolerance} {
  if {[info exists ::env($variable)]} { set $name $::env($variable) }
}
set_thread_count 4

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

if {$corner ni {SS TT FF}} { fail "corner $corner is not SS, TT or FF" }
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# CLOCK
# The clock is created here, so that the figures follow the layout alone:
# latency from u_pll/CLKOUT, functional mux setting, no OCV derate. The
# export ports carry the specification's 6 fF.
set pll [$block findInst u_pll]
if {$pll eq "NULL"} { fail "no instance u_pll" }
create_clock -name core_clk -period 1000 [get_pins u_pll/CLKOUT]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_load 6 [get_ports {clk_out_w clk_out_e}]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  # The timing graph is built here: read_spef alone leaves none, and the
  # arrival queries below then crashed OpenROAD (segmentation fault in
  # sta::Graph::pinVertices, run signoff2 on route1).
  report_worst_slack -max
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} elseif {[info exists ::env(CLOCK_GRT)] && $::env(CLOCK_GRT) eq "1"} {
  # The guides of a global route in the database (flow/groute.tcl), with
  # that stage's RC settings. A database without guides stops here.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {[catch {estimate_parasitics -global_routing} message]} { fail "no global route in the database: $message" }
  # The timing graph is built here, as after read_spef (same crash).
  report_worst_slack -max
  set parasitics "global-route estimate (guides in the database)"
} else {
  # Same estimate as flow/cts.tcl: clock wires as M5.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

# SINKS
# Forward from u_pll/CLKOUT through buffers, the mux and clock gates. Every
# flop clock pin and every macro pin reached is a sink; ports are exports.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return block }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return register }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  return logic
}

set flop_pins {}
set sram_pins {}
set export_ports {}
set buffers 0
set visited [dict create]
set pending [list [[$pll findITerm CLKOUT] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend export_ports [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    switch [cell_class $inst] {
      register {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flop_pins $pin }
      }
      block { lappend sram_pins $pin }
      clock_gate {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pending [[$inst getFirstOutput] getNet] }
      }
      default {
        if {[cell_class $inst] eq "buffer"} { incr buffers }
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
}
if {[llength $flop_pins] == 0} { fail "no flop reached from u_pll/CLKOUT" }
if {[llength $sram_pins] == 0} { fail "no SRAM clock pin reached from u_pll/CLKOUT" }
if {$buffers == 0} { fail "no clock tree below u_pll/CLKOUT" }

# INSERTION AND SKEW
# Latency of the rising edge at each sink, late arrival.
proc latency {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} { fail "sink $pin_name not found in the timing graph" }
  set arrival [get_property $pins arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { fail "no clock arrival at $pin_name" }
  return $arrival
}

set latest ""
set earliest ""
set sum 0.0
set count 0
set sram_min 1e9
set sram_max -1e9
foreach pin [concat $flop_pins $sram_pins] {
  set value [latency $pin]
  if {$latest eq "" || $value > $max_value} {
    set max_value $value
    set latest $pin
  }
  if {$earliest eq "" || $value < $min_value} {
    set min_value $value
    set earliest $pin
  }
  if {$pin in $sram_pins} {
    set sram_min [expr {min($sram_min, $value)}]
    set sram_max [expr {max($sram_max, $value)}]
  }
  set sum [expr {$sum + $value}]
  incr count
}
set mean [expr {$sum / $count}]
set skew [expr {$max_value - $min_value}]

# REPORT
set failed 0
proc verdict {ok} {
  if {!$ok} { set ::failed 1 }
  return [expr {$ok ? "ok" : "MISS"}]
}
puts "clock_report: [file tail $::env(CLOCK_ODB)] at $corner, $parasitics"
puts "sinks: [llength $flop_pins] flops, [llength $sram_pins] SRAM clock pins, $buffers buffers on the way"
puts [format "insertion_max_ps %.1f bound %.0f %s (%s)" $max_value $max_insertion [verdict [expr {$max_value <= $max_insertion}]] $latest]
puts [format "insertion_min_ps %.1f (%s)" $min_value $earliest]
puts [format "insertion_mean_ps %.1f" $mean]
puts [format "sram_insertion_ps %.1f to %.1f" $sram_min $sram_max]
puts [format "skew_ps %.1f bound %.0f %s" $skew $max_skew [verdict [expr {$skew <= $max_skew}]]]

# The export band is the specification's at SS, where its figures are
# given; at TT and FF the export latency is printed and not judged.
foreach port {clk_out_w clk_out_e} {
  if {$port ni $export_ports} {
    set failed 1
    puts "${port}_ps none: not reached from u_pll/CLKOUT MISS"
    continue
  }
  set value [get_property [sta::get_port_pin_error port [get_ports $port]] arrival_max_rise]
  if {$corner eq "SS"} {
    set ok [expr {abs($value - $export_target) <= $export_tolerance}]
    puts [format "%s_ps %.1f bound %.0f +/- %.0f %s" $port $value $export_target $export_tolerance [verdict $ok]]
  } else {
    puts [format "%s_ps %.1f (judged at SS only)" $port $value]
  }
}

if {$failed} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
