# FUNCTIONAL ECO: PLL CONTROL FLOPS (rtl/clkrst.sv of 8ada353 and after)
# Two mends of the ref_clk flops that drive u_pll/RST and u_pll/FBDIV:
# - the divider register u_clkrst.pll_divider loads the ring divider only
#   at a ref_clk edge before which both the synchronized PLL reset
#   (u_clkrst.u_pll_reset_sync.data_out) and RST (u_clkrst.pll_reset) read
#   1, and only while test_mode is 0;
# - RST (u_clkrst.pll_reset) holds while test_mode is 1.
# Databases synthesized before them load the divider on the synchronized
# reset alone and let RST follow it in test mode.
#
# On such a database each divider flop's D is a hold multiplexer built from
# an OA21 and a NAND2 whose select is the synchronizer's inverted output:
# the QN net of u_clkrst.u_pll_reset_sync.data_out, directly or through one
# buffer (run rel5: OA21x2 A1 and NAND2x1 A of each of the six bits), and
# the RST flop's D is the synchronizer's output net. The patch adds:
# - an OR3 of that QN, the RST flop's QN and test_mode, which is
#   NOT(synchronized reset AND RST AND NOT test_mode), and moves every
#   select pin of the six D cones onto it;
# - an inverter of test_mode and an AO22, test_mode AND RST OR NOT
#   test_mode AND synchronized reset, onto the RST flop's D.
# test_mode is taken from the port's buffer tree, at the buffer output
# nearest the RST flop. The new cells are legalized with every other cell
# locked; the nets whose pins changed lose their wires, and
# flow/eco_route.tcl routes them with the rest of the round.
#
# A database whose divider D cones already read the RST flop and whose RST
# flop's D is not the synchronizer's output (synthesized from the mended
# RTL, or patched before) is written unchanged; one with only one of the
# two stops the script.
#
# Input ECO_PATCH_INPUT_ODB, output ECO_PATCH_OUTPUT_ODB, report
# ECO_PATCH_REPORT. The proof that the patched netlist equals the RTL is
# sign-off's (equiv, rtl, gatesim); this script checks only the structure
# that it edits and stops on anything else.

set input_odb $::env(ECO_PATCH_INPUT_ODB)
set output_odb $::env(ECO_PATCH_OUTPUT_ODB)
set report $::env(ECO_PATCH_REPORT)
file mkdir [file dirname $output_odb]
read_db $input_odb
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_patch: no instance $name" }
  return $inst
}

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_patch: [$inst getName] has no connected QN"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# The six divider flops, the synchronizer's output flop and the RST flop,
# by the register names that synthesis gives (yosys keeps the RTL names)
set divider_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
  # The database keeps the brackets of bus bits escaped (\[0\])
  if {[regexp {^u_clkrst\.pll_divider\\?\[[0-5]\\?\]\$} [$inst getName]]} {
    lappend divider_flops $inst
  }
}
if {[llength $divider_flops] != 6} {
  error "eco_patch: [llength $divider_flops] divider flops found, 6 expected"
}
set sync_flop ""
set rst_flop ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF} [[$inst getMaster] getName]]} continue
  if {[regexp {^u_clkrst\.u_pll_reset_sync\.data_out\$} $name]} { set sync_flop $inst }
  if {[regexp {^u_clkrst\.pll_reset\$} $name]} { set rst_flop $inst }
}
if {$sync_flop eq "" || $rst_flop eq ""} {
  error "eco_patch: synchronizer output flop or RST flop not found"
}
set sync_qn [qn_net $sync_flop]
set rst_qn [qn_net $rst_flop]

# Nets that carry the select: the synchronizer's QN and the outputs of
# buffers driven by it
set select_nets [list $sync_qn]
foreach iterm [$sync_qn getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend select_nets [$out getNet]
    }
  }
}

# u_pll/RST's net (RST itself, the RST flop's QN through an inverter);
# a D cone that reads it or the QN is mended already
set pll [find_inst $block u_pll]
set rst_net [[$pll findITerm RST] getNet]
if {$rst_net eq "NULL"} { error "eco_patch: u_pll/RST unconnected" }

set rst_nets [list $rst_qn $rst_net]

# The D cone of each divider flop: its D driver and the gates that drive
# that driver's inputs (two levels, combinational cells only)
set cone_pins {}
set already 0
foreach flop $divider_flops {
  set d_net [[$flop findITerm D] getNet]
  set level1 [driver_inst $d_net]
  if {$level1 eq "NULL"} { error "eco_patch: [$flop getName]/D has no driver" }
  set cone [list $level1]
  foreach iterm [$level1 getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set level2 [driver_inst [$iterm getNet]]
    # The select nets' own buffer is no part of the cone
    if {[lsearch -exact $select_nets [$iterm getNet]] >= 0} continue
    if {$level2 ne "NULL" && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$level2 getMaster] getName]]} {
      lappend cone $level2
    }
  }
  set flop_pins 0
  foreach inst [lsort -unique $cone] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[lsearch -exact $rst_nets $net] >= 0} { set already 1 }
      if {[lsearch -exact $select_nets $net] >= 0} {
        lappend cone_pins $iterm
        incr flop_pins
      }
    }
  }
  # The OR3 of a patched database reads the RST flop one level further up
  foreach inst [lsort -unique $cone] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set drv [driver_inst [$iterm getNet]]
      if {$drv eq "NULL"} continue
      foreach in [$drv getITerms] {
        if {[$in isInputSignal] && [lsearch -exact $rst_nets [$in getNet]] >= 0} { set already 1 }
      }
    }
  }
  if {!$already && $flop_pins != 2} {
    error "eco_patch: [$flop getName]: $flop_pins select pins in its D cone, 2 expected"
  }
}

# The RST flop's D: the synchronizer's output net on an unpatched database
set rst_d [$rst_flop findITerm D]
set sync_q_net [$rst_d getNet]
set rst_d_driver [driver_inst $sync_q_net]
# (an inverter or buffer of a select net)
set rst_d_unpatched 0
if {$rst_d_driver ne "NULL" && [regexp {^(INV|BUF)x} [[$rst_d_driver getMaster] getName]]} {
  foreach iterm [$rst_d_driver getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $select_nets [$iterm getNet]] >= 0} {
      set rst_d_unpatched 1
    }
  }
}

set out [open $report w]
puts $out "functional ECO of [file tail $input_odb] by flow/eco_patch.tcl (PLL control: divider load on synchronized reset AND RST AND NOT test_mode; RST holds in test mode)"
if {$already && !$rst_d_unpatched} {
  puts $out "the divider D cones already read the RST flop's QN ([$rst_qn getName]) and the RST flop's D is not the synchronizer's output: database written unchanged"
  close $out
  write_db $output_odb
  exit
}
if {$already || !$rst_d_unpatched} {
  close $out
  error "eco_patch: partly mended database (divider cones read RST: $already; RST D is the synchronizer output: $rst_d_unpatched)"
}

# test_mode: the port's net and the outputs of the buffers in its tree;
# the one whose driver lies nearest the RST flop
set port [$block findBTerm test_mode]
if {$port eq "NULL"} { error "eco_patch: no port test_mode" }
set test_nets [list [$port getNet]]
set frontier [list [$port getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
      set y [$inst findITerm Y]
      if {$y ne "NULL" && [$y getNet] ne "NULL"} {
        lappend test_nets [$y getNet]
        lappend next [$y getNet]
      }
    }
  }
  set frontier $next
}
lassign [$rst_flop getLocation] rx ry
set test_net ""
set best -1
foreach net $test_nets {
  set drv [driver_inst $net]
  if {$drv eq "NULL"} continue
  lassign [$drv getLocation] dx dy
  set d [expr {abs($dx - $rx) + abs($dy - $ry)}]
  if {$best < 0 || $d < $best} {
    set best $d
    set test_net $net
  }
}
if {$test_net eq ""} { error "eco_patch: no driven test_mode net" }

# THE PATCH
remove_fillers
proc new_cell {block db master name} {
  set m [$db findMaster $master]
  if {$m eq "NULL"} { error "eco_patch: no $master" }
  set inst [odb::dbInst_create $block $m $name]
  if {$inst eq "NULL"} { error "eco_patch: $name exists already" }
  return $inst
}
set load_n [odb::dbNet_create $block eco_pll_divider_load_n]
set test_n [odb::dbNet_create $block eco_pll_test_mode_n]
set rst_next [odb::dbNet_create $block eco_pll_reset_d]
set gate [new_cell $block $db OR3x1_ASAP7_75t_R eco_pll_divider_load]
[$gate findITerm A] connect $sync_qn
[$gate findITerm B] connect $rst_qn
[$gate findITerm C] connect $test_net
[$gate findITerm Y] connect $load_n
set inverter [new_cell $block $db INVx1_ASAP7_75t_R eco_pll_test_mode_inv]
[$inverter findITerm A] connect $test_net
[$inverter findITerm Y] connect $test_n
set hold [new_cell $block $db AO22x1_ASAP7_75t_R eco_pll_reset_hold]
[$hold findITerm A1] connect $test_net
[$hold findITerm A2] connect $rst_net
[$hold findITerm B1] connect $test_n
[$hold findITerm B2] connect $sync_q_net
[$hold findITerm Y] connect $rst_next
$rst_d disconnect
$rst_d connect $rst_next

# Touched nets: the select nets (pins removed), the RST QN, test_mode and
# u_pll/RST nets (pins added), the synchronizer output (RST D removed, AO22
# added) and the new nets
set touched [concat $select_nets [list $rst_qn $test_net $rst_net $sync_q_net $load_n $test_n $rst_next]]
set moved {}
foreach iterm $cone_pins {
  set inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  lappend moved "[$inst getName]/$mterm ([[$inst getMaster] getName]): [[$iterm getNet] getName] -> [$load_n getName]"
  $iterm disconnect
  $iterm connect $load_n
}

# The OR3 at the centre of the D cones' gates, the inverter and the AO22
# beside the RST flop; then the three legalized alone
set sum_x 0
set sum_y 0
foreach iterm $cone_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set n [llength $cone_pins]
set new_cells [list $gate $inverter $hold]
$gate setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
$inverter setLocation $rx $ry
$hold setLocation $rx $ry
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

source flow/supplies.tcl
write_db $output_odb
set dbu [$block getDbUnitsPerMicron]
proc at_um {inst dbu} {
  lassign [$inst getLocation] x y
  return "[format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] um"
}
puts $out "new cell: eco_pll_divider_load (OR3x1_ASAP7_75t_R) at [at_um $gate $dbu], A [$sync_qn getName] (synchronizer QN), B [$rst_qn getName] (RST QN), C [$test_net getName] (test_mode), Y [$load_n getName]"
puts $out "new cell: eco_pll_test_mode_inv (INVx1_ASAP7_75t_R) at [at_um $inverter $dbu], A [$test_net getName], Y [$test_n getName]"
puts $out "new cell: eco_pll_reset_hold (AO22x1_ASAP7_75t_R) at [at_um $hold $dbu], A1 [$test_net getName], A2 [$rst_net getName] (u_pll/RST), B1 [$test_n getName], B2 [$sync_q_net getName] (synchronizer output), Y [$rst_next getName] -> [$rst_flop getName]/D"
puts $out "test_mode net: [$test_net getName], driver [[driver_inst $test_net] getName], [format %.1f [expr {double($best) / $dbu}]] um from the RST flop"
puts $out "select pins moved: $n"
foreach line $moved { puts $out "  $line" }
puts $out "nets whose wires were removed: $rerouted of [llength [lsort -unique $touched]]"
close $out
