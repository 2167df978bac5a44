# FUNCTIONAL ECO: rst_n AT THE PLL CONTROL FLOPS (rtl/clkrst.sv of 4a15474 and after)
# The ref_clk flops that drive u_pll/RST (u_clkrst.pll_reset) and u_pll/FBDIV
# (u_clkrst.pll_divider) read rst_n only at ref_clk edges:
# - their asynchronous clear and preset from u_clkrst.u_ref_reset go;
# - a new flop u_clkrst.ref_reset_retimed holds u_ref_reset's output one
#   ref_clk edge later;
# - a new two-flop synchronizer u_clkrst.u_lock_ref (no clear) brings
#   u_pll/LOCK into ref_clk;
# - while ref_reset_retimed is 1, RST is set to 1 unless the PLL runs as
#   after a reset (lock_ref AND NOT RST AND FBDIV = 10), and the divider
#   takes 10 where RST already reads 1.
#
# Input: a database patched by flow/eco_patch.tcl (third ECO round, RTL
# 1beb106): each divider flop's D is an OA21 (A1 the load select
# eco_pll_divider_load_n, A2 the ring divider bit, B the hold NAND2) and the
# RST flop's D is the AO22 eco_pll_reset_hold, whose B2 reads the PLL reset
# synchronizer's output. The seven flops are DFFASRHQN with one
# asynchronous pin on u_ref_reset's active-low output and the other on a
# TIEHI. The patch:
# - moves that asynchronous pin onto the flop's own TIEHI net, so the cell
#   is a plain flop (no new cell);
# - adds INV eco_ref_reset_inv (u_ref_reset's active-high output), the flop
#   ref_reset_retimed and INV eco_ref_reset_retimed_inv;
# - adds the synchronizer's two flops and INVs between and after them;
# - adds NOR2 of divider QN[1] and QN[3], AND4 of QN[0], QN[2], QN[4],
#   QN[5], and NAND4 of those two, the RST flop's QN and lock_ref: stop,
#   1 unless the PLL runs as after a reset;
# - adds AO22 eco_pll_reset_func (ref_reset_retimed AND stop OR NOT
#   ref_reset_retimed AND the synchronized PLL reset) and moves
#   eco_pll_reset_hold's B2 onto it;
# - adds AND2 eco_pll_load_reset of the synchronizer's QN and NOT
#   ref_reset_retimed and moves eco_pll_divider_load's A onto it, so the
#   divider loads while RST AND (synchronized reset OR ref_reset_retimed);
# - adds one gate for each divider bit between the ring divider bit and the
#   OA21's A2: OR2 with ref_reset_retimed for bits 1 and 3, AND2 with NOT
#   ref_reset_retimed for bits 0, 2, 4, 5 (10 while ref_reset_retimed is 1).
# No new net takes a cell's name, since a netlist holds no cell and net of
# one name: where a gate and its output share a name, the net ends in _y.
# New flops are DFFHQNx1 clocked by the RST flop's clock net, outside the
# scan chains; each stores the RTL register's value (QN is its inverse).
# The new cells are legalized with every other cell locked; the nets whose
# pins changed lose their wires, and flow/eco_route.tcl routes them with
# the rest of the round.
#
# A database that has the flop u_clkrst.ref_reset_retimed and no
# asynchronous pin of the seven flops on a driven net other than a TIEHI
# (synthesized from the mended RTL, or patched before) is written
# unchanged; one with only one of the two stops the script.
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

# Names of the new flops, as synthesis names the RTL registers
set retimed_name {u_clkrst.ref_reset_retimed$_DFF_P_}
set lock1_name {u_clkrst.u_lock_ref.stage1$_DFF_P_}
set lock2_name {u_clkrst.u_lock_ref.data_out$_DFF_P_}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_patch_reset: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_patch_reset: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc is_tie_high {net} {
  set drv [driver_inst $net]
  return [expr {$drv ne "NULL" && [regexp {^TIEHI} [[$drv getMaster] getName]]}]
}

# THE SEVEN FLOPS
# bit -> divider flop; the RST flop; the synchronizer's output flop
array set divider {}
set rst_flop ""
set sync_flop ""
set retimed_flop ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  # The database keeps the brackets of bus bits escaped (\[0\])
  if {[regexp {^u_clkrst\.pll_divider\\?\[([0-5])\\?\]\$} $name -> bit]} { set divider($bit) $inst }
  if {[regexp {^u_clkrst\.pll_reset\$} $name]} { set rst_flop $inst }
  if {[regexp {^u_clkrst\.u_pll_reset_sync\.data_out\$} $name]} { set sync_flop $inst }
  if {[regexp {^u_clkrst\.ref_reset_retimed\$} $name]} { set retimed_flop $inst }
}
if {[array size divider] != 6 || $rst_flop eq "" || $sync_flop eq ""} {
  error "eco_patch_reset: [array size divider] divider flops, RST flop '$rst_flop', synchronizer flop '$sync_flop'"
}
set pin_flops [list $rst_flop]
foreach bit {0 1 2 3 4 5} { lappend pin_flops $divider($bit) }

# Asynchronous pins on a net other than a TIEHI's
set async_pins {}
foreach flop $pin_flops {
  foreach pin {RESETN SETN} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {![is_tie_high [$iterm getNet]]} { lappend async_pins $iterm }
  }
}

set out [open $report w]
puts $out "functional ECO of [file tail $input_odb] by flow/eco_patch_reset.tcl (rst_n at the PLL control flops only at ref_clk edges)"
if {$retimed_flop ne "" && [llength $async_pins] == 0} {
  puts $out "u_clkrst.ref_reset_retimed exists and no PLL control flop has an asynchronous pin off a TIEHI: database written unchanged"
  close $out
  write_db $output_odb
  exit
}
if {$retimed_flop ne "" || [llength $async_pins] != 7} {
  close $out
  error "eco_patch_reset: partly mended database (ref_reset_retimed: '$retimed_flop'; [llength $async_pins] asynchronous pins off a TIEHI, 7 expected)"
}

# One reset net on all seven, each flop's other pin on a TIEHI
set reset_n_net [[lindex $async_pins 0] getNet]
foreach iterm $async_pins {
  if {[$iterm getNet] ne $reset_n_net} {
    error "eco_patch_reset: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName], not [$reset_n_net getName]"
  }
}
set tie_net_of {}
foreach iterm $async_pins {
  set flop [$iterm getInst]
  set other [expr {[[$iterm getMTerm] getName] eq "RESETN" ? "SETN" : "RESETN"}]
  set tie [pin_net $flop $other]
  if {![is_tie_high $tie]} { error "eco_patch_reset: [$flop getName]/$other is not on a TIEHI" }
  lappend tie_net_of $iterm $tie
}
# The reset values: RESETN for RST and the 0 bits, SETN for bits 1 and 3
foreach iterm $async_pins {
  set flop [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set want RESETN
  if {$flop eq $divider(1) || $flop eq $divider(3)} { set want SETN }
  if {$pin ne $want} { error "eco_patch_reset: [$flop getName] has its reset on $pin, $want expected" }
}

# The third round's cells
set load_gate [find_inst $block eco_pll_divider_load]
set hold_gate [find_inst $block eco_pll_reset_hold]
set sync_qn [pin_net $sync_flop QN]
if {[pin_net $load_gate A] ne $sync_qn} { error "eco_patch_reset: eco_pll_divider_load/A is not the synchronizer's QN" }
set sync_q_net [pin_net $hold_gate B2]
set load_n [pin_net $load_gate Y]
set rst_qn [pin_net $rst_flop QN]
set clock_net [pin_net $rst_flop CLK]
set pll [find_inst $block u_pll]
set lock_net [pin_net $pll LOCK]

# Each divider bit's OA21 and its data net (A2)
array set oa21 {}
array set data_net {}
array set qn_net {}
foreach bit {0 1 2 3 4 5} {
  set flop $divider($bit)
  set qn_net($bit) [pin_net $flop QN]
  set d_driver [driver_inst [pin_net $flop D]]
  if {$d_driver eq "NULL" || ![regexp {^OA21x} [[$d_driver getMaster] getName]]} {
    error "eco_patch_reset: [$flop getName]/D is not driven by an OA21"
  }
  if {[pin_net $d_driver A1] ne $load_n} {
    error "eco_patch_reset: [$d_driver getName]/A1 is not [$load_n getName]"
  }
  set oa21($bit) $d_driver
  set data_net($bit) [pin_net $d_driver A2]
}

# THE PATCH
remove_fillers
proc new_cell {block db master name} {
  set m [$db findMaster $master]
  if {$m eq "NULL"} { error "eco_patch_reset: no $master" }
  set inst [odb::dbInst_create $block $m $name]
  if {$inst eq "NULL"} { error "eco_patch_reset: $name exists already" }
  return $inst
}
proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "eco_patch_reset: net $name exists already" }
  return $net
}
proc hook {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_patch_reset: [$inst getName] has no pin $pin" }
    $iterm connect $net
  }
}
set new_cells {}
proc add {master name pins} {
  upvar block block db db new_cells new_cells
  set inst [new_cell $block $db $master $name]
  hook $inst $pins
  lappend new_cells $inst
  return $inst
}

# 1. The asynchronous pins onto their flop's TIEHI net
set retied {}
foreach {iterm tie} $tie_net_of {
  lappend retied "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$reset_n_net getName] -> [$tie getName]"
  $iterm disconnect
  $iterm connect $tie
}

# 2. ref_reset_retimed
set ref_reset [new_net $block eco_ref_reset]
set retimed_n [new_net $block eco_ref_reset_retimed_n]
set retimed [new_net $block eco_ref_reset_retimed]
add INVx1_ASAP7_75t_R eco_ref_reset_inv [list A $reset_n_net Y $ref_reset]
add DFFHQNx1_ASAP7_75t_L $retimed_name [list CLK $clock_net D $ref_reset QN $retimed_n]
add INVx1_ASAP7_75t_R eco_ref_reset_retimed_inv [list A $retimed_n Y $retimed]

# 3. u_lock_ref
set lock1_n [new_net $block eco_lock_ref_stage1_n]
set lock1 [new_net $block eco_lock_ref_stage1]
set lock2_n [new_net $block eco_lock_ref_n]
set lock_ref [new_net $block eco_lock_ref]
add DFFHQNx1_ASAP7_75t_L $lock1_name [list CLK $clock_net D $lock_net QN $lock1_n]
add INVx1_ASAP7_75t_R eco_lock_ref_stage1_inv [list A $lock1_n Y $lock1]
add DFFHQNx1_ASAP7_75t_L $lock2_name [list CLK $clock_net D $lock1 QN $lock2_n]
add INVx1_ASAP7_75t_R eco_lock_ref_inv [list A $lock2_n Y $lock_ref]

# 4. stop = NOT (lock_ref AND NOT RST AND FBDIV = 10); QN[i] = NOT FBDIV[i]
set ones [new_net $block eco_pll_divider_ones_y]
set zeros [new_net $block eco_pll_divider_zeros_y]
set stop [new_net $block eco_pll_stop_y]
add NOR2x1_ASAP7_75t_R eco_pll_divider_ones [list A $qn_net(1) B $qn_net(3) Y $ones]
add AND4x1_ASAP7_75t_R eco_pll_divider_zeros [list A $qn_net(0) B $qn_net(2) C $qn_net(4) D $qn_net(5) Y $zeros]
add NAND4xp75_ASAP7_75t_R eco_pll_stop [list A $ones B $zeros C $rst_qn D $lock_ref Y $stop]

# 5. RST's next value outside test mode
set rst_func [new_net $block eco_pll_reset_func_y]
add AO22x1_ASAP7_75t_R eco_pll_reset_func [list A1 $retimed A2 $stop B1 $retimed_n B2 $sync_q_net Y $rst_func]
set b2 [$hold_gate findITerm B2]
$b2 disconnect
$b2 connect $rst_func

# 6. Divider load: NOT (synchronized reset OR ref_reset_retimed) into the OR3
set load_reset_n [new_net $block eco_pll_load_reset_n]
add AND2x2_ASAP7_75t_R eco_pll_load_reset [list A $sync_qn B $retimed_n Y $load_reset_n]
set a [$load_gate findITerm A]
$a disconnect
$a connect $load_reset_n

# 7. Divider data: 10 while ref_reset_retimed is 1
set moved {}
foreach bit {0 1 2 3 4 5} {
  set net [new_net $block eco_pll_divider_data_${bit}_y]
  if {$bit == 1 || $bit == 3} {
    add OR2x2_ASAP7_75t_R eco_pll_divider_data_$bit [list A $data_net($bit) B $retimed Y $net]
  } else {
    add AND2x2_ASAP7_75t_R eco_pll_divider_data_$bit [list A $data_net($bit) B $retimed_n Y $net]
  }
  set a2 [$oa21($bit) findITerm A2]
  lappend moved "[$oa21($bit) getName]/A2: [$data_net($bit) getName] -> [$net getName]"
  $a2 disconnect
  $a2 connect $net
}

# PLACEMENT
# Every new cell at the RST flop, then legalized alone
lassign [$rst_flop getLocation] rx ry
foreach inst $new_cells {
  $inst setLocation $rx $ry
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

# Nets whose pins changed lose their wires
set touched [list $reset_n_net $sync_q_net $sync_qn $rst_qn $clock_net $lock_net]
foreach {iterm tie} $tie_net_of { lappend touched $tie }
foreach bit {0 1 2 3 4 5} { lappend touched $data_net($bit) $qn_net($bit) }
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
puts $out "asynchronous pins moved onto their TIEHI: [llength $retied]"
foreach line $retied { puts $out "  $line" }
puts $out "new cells: [llength $new_cells]"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins "[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
  }
  puts $out "  [$inst getName] ([[$inst getMaster] getName]) at [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] um: [join $pins {, }]"
}
puts $out "pins moved: eco_pll_reset_hold/B2 [$sync_q_net getName] -> [$rst_func getName]; eco_pll_divider_load/A [$sync_qn getName] -> [$load_reset_n getName]"
foreach line $moved { puts $out "  $line" }
puts $out "clock net of the new flops: [$clock_net getName]; LOCK net: [$lock_net getName]; ref reset (active low): [$reset_n_net getName]"
puts $out "nets whose wires were removed: $rerouted of [llength [lsort -unique $touched]]"
close $out
