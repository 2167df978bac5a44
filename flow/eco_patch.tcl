# FUNCTIONAL ECO: THE PLL DIVIDER'S LOAD CONDITION (rtl/clkrst.sv)
# The divider register u_clkrst.pll_divider (u_pll/FBDIV) loads the ring
# divider only at a ref_clk edge before which both the synchronized PLL
# reset (u_clkrst.u_pll_reset_sync.data_out) and RST (u_clkrst.pll_reset)
# read 1. Databases synthesized before that mend load on the synchronized
# reset alone, so FBDIV can change at the edge at which RST rises.
#
# On such a database each divider flop's D is a hold multiplexer built from
# an OA21 and a NAND2 whose select is the synchronizer's inverted output:
# the QN net of u_clkrst.u_pll_reset_sync.data_out, directly or through one
# buffer (run rel5: OA21x2 A1 and NAND2x1 A of each of the six bits). The
# patch adds one OR2 of that QN and the RST flop's QN, which is
# NOT(synchronized reset AND RST), and moves every select pin of the six D
# cones onto it. The new cell is legalized with every other cell locked;
# the nets whose pins changed lose their wires, and flow/eco_route.tcl
# routes them with the rest of the round.
#
# A database whose divider D cones already read the RST flop (synthesized
# from the mended RTL, or patched before) is written unchanged.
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
      if {$net eq $rst_qn} { set already 1 }
      if {[lsearch -exact $select_nets $net] >= 0} {
        lappend cone_pins $iterm
        incr flop_pins
      }
    }
  }
  # An OR2 output (a patched database) also reads the RST flop two levels up
  foreach inst [lsort -unique $cone] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set drv [driver_inst [$iterm getNet]]
      if {$drv eq "NULL"} continue
      foreach in [$drv getITerms] {
        if {[$in isInputSignal] && [$in getNet] eq $rst_qn} { set already 1 }
      }
    }
  }
  if {!$already && $flop_pins != 2} {
    error "eco_patch: [$flop getName]: $flop_pins select pins in its D cone, 2 expected"
  }
}

set out [open $report w]
puts $out "functional ECO of [file tail $input_odb] by flow/eco_patch.tcl (PLL divider load: synchronized reset AND RST)"
if {$already} {
  puts $out "the divider D cones already read the RST flop's QN ([$rst_qn getName]): database written unchanged"
  close $out
  write_db $output_odb
  exit
}

# THE PATCH
remove_fillers
set master [$db findMaster OR2x2_ASAP7_75t_R]
if {$master eq "NULL"} { error "eco_patch: no OR2x2_ASAP7_75t_R" }
set load_n [odb::dbNet_create $block eco_pll_divider_load_n]
set gate [odb::dbInst_create $block $master eco_pll_divider_load]
if {$gate eq "NULL"} { error "eco_patch: eco_pll_divider_load exists already" }
[$gate findITerm A] connect $sync_qn
[$gate findITerm B] connect $rst_qn
[$gate findITerm Y] connect $load_n

# Touched nets: the select nets (pins removed), the RST QN (pin added), the new net
set touched [concat $select_nets [list $rst_qn $load_n]]
set moved {}
foreach iterm $cone_pins {
  set inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  lappend moved "[$inst getName]/$mterm ([[$inst getMaster] getName]): [[$iterm getNet] getName] -> [$load_n getName]"
  $iterm disconnect
  $iterm connect $load_n
}

# Place the OR2 at the centre of the D cones' gates, then legalize it alone
set sum_x 0
set sum_y 0
foreach iterm $cone_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set n [llength $cone_pins]
$gate setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
$gate setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst eq $gate} continue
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
lassign [$gate getLocation] gx gy
set dbu [$block getDbUnitsPerMicron]
puts $out "new cell: eco_pll_divider_load (OR2x2_ASAP7_75t_R) at [format %.3f [expr {double($gx) / $dbu}]] [format %.3f [expr {double($gy) / $dbu}]] um, A [$sync_qn getName] (synchronizer QN), B [$rst_qn getName] (RST QN), Y [$load_n getName]"
puts $out "select pins moved: $n"
foreach line $moved { puts $out "  $line" }
puts $out "nets whose wires were removed: $rerouted of [llength [lsort -unique $touched]]"
close $out
