# Scratch measurement (not a trial, nothing written): on a tree database,
# the three gates at the end of chain clock_gate_NE3_6 are moved to a chain
# built here from the first trunk net, of COUNT cells of MASTER evenly from
# the chain's start to its end (x first, then y); prints the arrival at the
# gates' CLK and at their latest flop, SS, placement estimate (clock wires M5).
foreach lib $::env(PROBE_LIBERTY) { read_liberty $lib }
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
create_clock -name core_clk -period 1000 [get_pins u_pll/CLKOUT]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set end_net [[[$block findInst clock_gate_NE3_6_4] findITerm Y] getNet]
set gates {}
foreach it [$end_net getITerms] { if {[$it getIoType] eq "INPUT"} { lappend gates $it } }
set source [$block findNet clock_trunk_net_0]
set x0 53300; set y0 52000; set x1 176900; set y1 276700
proc latest {} {
  global gates
  set worst 0
  foreach g $gates {
    set out [[[$g getInst] getFirstOutput] getNet]
    # flops two buffer levels below
    foreach n [list $out] {
      foreach it [$n getITerms] {
        if {[$it getIoType] ne "INPUT"} continue
        set b [[$it getInst] getFirstOutput]
        foreach it2 [[$b getNet] getITerms] {
          if {[$it2 getIoType] ne "INPUT"} continue
          set b2 [[$it2 getInst] getFirstOutput]
          if {$b2 eq "NULL"} continue
          foreach it3 [[$b2 getNet] getITerms] {
            if {[$it3 getIoType] ne "INPUT"} continue
            set a [get_property [get_pins "[[$it3 getInst] getName]/[[$it3 getMTerm] getName]"] arrival_max_rise]
            if {$a ne "" && $a > $worst && $a < 1e6} { set worst $a }
          }
        }
      }
    }
  }
  return $worst
}
proc gate_clk {} {
  global gates
  set g [lindex $gates 0]
  return [get_property [get_pins "[[$g getInst] getName]/CLK"] arrival_max_rise]
}
estimate_parasitics -placement
puts [format "as built (5 x BUFx16f, 4 segments): gate CLK %.1f, latest flop %.1f" [gate_clk] [latest]]
set variant 0
foreach {master count} $::env(VARIANTS) {
  incr variant
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set previous $source
  set made {}
  for {set i 0} {$i < $count} {incr i} {
    set s [expr {$length * double($i) / ($count - 1)}]
    if {$s <= abs($x1 - $x0)} { set x [expr {round($x0 + $s)}]; set y $y0 } else { set x $x1; set y [expr {round($y0 + $s - abs($x1 - $x0))}] }
    set inst [odb::dbInst_create $block [$db findMaster $master] "probe_${variant}_$i"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "probe_net_${variant}_$i"]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    set previous $net
    lappend made $inst
  }
  foreach g $gates { $g disconnect; $g connect $previous }
  estimate_parasitics -placement
  puts [format "%d x %s: gate CLK %.1f, latest flop %.1f" $count $master [gate_clk] [latest]]
  foreach g $gates { $g disconnect; $g connect $end_net }
  foreach inst $made { set n [[$inst findITerm Y] getNet]; odb::dbInst_destroy $inst; odb::dbNet_destroy $n }
}
