# SETTINGS
set input_odb $::env(CTS_INPUT_ODB)
set output_dir $::env(CTS_OUTPUT_DIR)
set sdc $::env(CTS_SDC)
set flavour $::env(CTS_FLAVOUR)
set tree_buffer BUFx16f_ASAP7_75t_$flavour
set trunk_buffer BUFx24_ASAP7_75t_$flavour
set export_target 150.0
set feed_count 0
set_thread_count [expr {[info exists ::env(CTS_THREADS)] ? $::env(CTS_THREADS) : 4}]

# LIBRARIES
# Setup is repaired at SS and hold at FF; the SRAMs have a typical view only.
define_corners ss ff
foreach lib $::env(CTS_LIBERTY_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(CTS_LIBERTY_FF) {
  read_liberty -corner ff $lib
}
read_db $input_odb
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $output_dir

set ::clock_tree_built 0
source $sdc

# Clock nets are estimated on M5, which has 19 ohm/um against the
# platform's 51 for clocks.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# CELL CLASSES
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return block }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return register }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  return logic
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} { return "NULL" }
  return [$output getNet]
}

# ALWAYS-ENABLED CLOCK GATES
# Yosys left clock gates whose enable optimised to a constant 1 (ENA on a
# TIEHI). Such a gate gates nothing, and OpenSTA passes no edge through it,
# so its flops went untimed. Its loads go onto its CLK net and the gate and
# the tie are removed before the tree is built.
set removed_gates 0
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "clock_gate"} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  set tied 0
  foreach driver [$enable getITerms] {
    if {[$driver getIoType] eq "OUTPUT" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach load [loads_of $gated_net] {
    $load disconnect
    $load connect $clock_net
  }
  puts "CTS: clock gate [$inst getName] has its enable tied high, removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_net
  incr removed_gates
}
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm H] getNet]
  if {$net ne "NULL" && [llength [loads_of $net]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "CTS: $removed_gates always-enabled clock gates removed"

# From a clock source, through buffers, to the first other cell: the mux.
proc mux_after {net} {
  set muxes {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[cell_class $inst] eq "buffer"} {
      lappend muxes {*}[mux_after [output_net $inst]]
    } else {
      lappend muxes $inst
    }
  }
  return [lsort -unique $muxes]
}

# Nets of a clock network below a net, through buffers and, unless told
# otherwise, through clock gates.
proc network_nets {net {through_gates 1}} {
  set nets [list $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set class [cell_class $inst]
    set gate [expr {$class eq "clock_gate" && [[$iterm getMTerm] getName] eq "CLK"}]
    if {$class eq "buffer" || ($gate && $through_gates)} {
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend nets {*}[network_nets $next $through_gates] }
    }
  }
  return $nets
}

# ROOTS
# The roots are the clock muxes' outputs: u_pll/CLKOUT and ring_clk each
# reach exactly one mux.
set pll_net [[[$block findInst u_pll] findITerm CLKOUT] getNet]
set core_mux [mux_after $pll_net]
set ring_mux [mux_after [[$block findBTerm ring_clk] getNet]]
if {[llength $core_mux] != 1 || [llength $ring_mux] != 1} {
  error "CTS: expected one clock mux for each of core and ring, found [llength $core_mux] and [llength $ring_mux]"
}
set core_root [output_net $core_mux]
set ring_root [output_net $ring_mux]
foreach root [list $core_root $ring_root] {
  set sinks 0
  foreach iterm [loads_of $root] {
    if {[cell_class [$iterm getInst]] in {register clock_gate block}} { incr sinks }
  }
  if {$sinks == 0} { error "CTS: [$root getName] drives no clock pin; the mux is not one cell" }
}
puts "CTS: core root [$core_mux getName] ([[$core_mux getMaster] getName]) net [$core_root getName]"
puts "CTS: ring root [$ring_mux getName] ([[$ring_mux getMaster] getName]) net [$ring_root getName]"

# TRIAL: LARGE CLOCK GATES CLONED PER REGION
# A gate of more than CLONE_FLOPS flops (12 gates of 655 to 671 flops, one of
# 512, one of 202) had its flops spread over 80 to 120 um across the SRAM
# columns; the builder's tree below one such gate took 75 to 77 ps branch
# stages and its flops came up to 393.6 ps (cts_trials t11). Each such gate
# of the core network is cut into parts of at most CLONE_MAX flops and
# CLONE_DIAMETER um (bounding-box diagonal), never across a macro-free region
# boundary, and each part gets a gate of its own: same ENA, SE and CLK nets,
# master CLONE_MASTER, placed at the part's centroid and legalised. The part
# with the most flops keeps the original gate; the others get
# <gate>_clone_<k> and a gated net <gate>_clone_<k>_gclk. Flops do not move.
set clone_limit [expr {[info exists ::env(CLONE_FLOPS)] ? $::env(CLONE_FLOPS) : 100}]
set clone_max_flops [expr {[info exists ::env(CLONE_MAX)] ? $::env(CLONE_MAX) : 150}]
set clone_max_diameter [expr {[info exists ::env(CLONE_DIAMETER)] ? $::env(CLONE_DIAMETER) : 45.0}]
set clone_master_name [expr {[info exists ::env(CLONE_MASTER)] ? $::env(CLONE_MASTER) : "ICGx2_ASAP7_75t_SL"}]

proc clone_um {v} { return [ord::microns_to_dbu $v] }

proc clone_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro-free regions of this floorplan (um): the south band below the SRAM
# columns (y < 122.7); north of it the NW strip (x < 56.9, cut at y 178.7 by
# the tagtab regfiles x 20.2-36.9 into NWL below, NWW west and NWE east of
# them), the channel between the columns (x 90.4-110.5, MID) and the NE
# strip (x >= 144.0). The SRAM columns are x 56.9-90.4 and 110.5-144.0 from
# y 122.7 to the core's top, so no flop lies in them.
proc clone_region {x y} {
  if {$y < [clone_um 122.7]} { return S }
  if {$x < [clone_um 56.9]} {
    if {$y < [clone_um 178.7]} { return NWL }
    if {$x < [clone_um 20.2]} { return NWW }
    return NWE
  }
  if {$x < [clone_um 110.5]} { return MID }
  return NE
}

# Points are {iterm x y} in DBU.
proc clone_diameter {points} {
  set x_min 1e18; set y_min 1e18; set x_max -1e18; set y_max -1e18
  foreach p $points {
    lassign $p iterm x y
    set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
  }
  return [expr {hypot($x_max - $x_min, $y_max - $y_min)}]
}

proc clone_centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 1]}]
    set sy [expr {$sy + [lindex $p 2]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# k-means on the flop places. Seeds are chosen farthest-first, starting from
# the point nearest the region's lower-left corner, so the result does not
# depend on a random draw. Empty clusters are dropped.
proc clone_kmeans {points k} {
  set first [lindex $points 0]
  foreach p $points {
    if {[lindex $p 1] + [lindex $p 2] < [lindex $first 1] + [lindex $first 2]} { set first $p }
  }
  set centres [list [lrange $first 1 2]]
  while {[llength $centres] < $k} {
    set best ""
    set best_distance -1
    foreach p $points {
      set nearest 1e18
      foreach c $centres {
        set d [expr {hypot([lindex $p 1] - [lindex $c 0], [lindex $p 2] - [lindex $c 1])}]
        if {$d < $nearest} { set nearest $d }
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best $p
      }
    }
    lappend centres [lrange $best 1 2]
  }
  for {set iteration 0} {$iteration < 50} {incr iteration} {
    set clusters [lrepeat [llength $centres] {}]
    foreach p $points {
      set best 0
      set best_distance 1e30
      set i 0
      foreach c $centres {
        set dx [expr {[lindex $p 1] - [lindex $c 0]}]
        set dy [expr {[lindex $p 2] - [lindex $c 1]}]
        set d [expr {$dx * $dx + $dy * $dy}]
        if {$d < $best_distance} {
          set best_distance $d
          set best $i
        }
        incr i
      }
      lset clusters $best end+1 $p
    }
    set kept {}
    set new_centres {}
    foreach cluster $clusters {
      if {[llength $cluster] == 0} continue
      lappend kept $cluster
      lappend new_centres [clone_centroid $cluster]
    }
    set clusters $kept
    if {$new_centres eq $centres} break
    set centres $new_centres
  }
  return $clusters
}

# The smallest k, from ceil(n / max), whose parts all meet both limits.
proc clone_parts {points} {
  global clone_max_flops clone_max_diameter
  set limit [clone_um $clone_max_diameter]
  set k [expr {max(1, int(ceil([llength $points] / double($clone_max_flops))))}]
  while {1} {
    set clusters [clone_kmeans $points $k]
    set ok 1
    foreach cluster $clusters {
      if {[llength $cluster] > $clone_max_flops || [clone_diameter $cluster] > $limit} { set ok 0 }
    }
    if {$ok} { return $clusters }
    incr k
  }
}

set clone_master [$db findMaster $clone_master_name]
set big_gates {}
foreach net [network_nets $core_root] {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[cell_class $inst] ne "clock_gate" || [[$iterm getMTerm] getName] ne "CLK"} continue
    set flops 0
    set points {}
    foreach load [loads_of [output_net $inst]] {
      if {[cell_class [$load getInst]] eq "register"} {
        incr flops
        lappend points [list $load {*}[clone_center [$load getInst]]]
      }
    }
    # CLONE_SPREAD: a gate of fewer flops is cut too when its flops span more
    # than CLONE_DIAMETER (c1: 28 flops over 186 um, _185094_, up to 427.5 ps).
    set spread [expr {[info exists ::env(CLONE_SPREAD)] && $flops > 1 && [clone_diameter $points] > [clone_um $clone_max_diameter]}]
    if {$flops > $clone_limit || $spread} { lappend big_gates $inst }
  }
}
set clone_insts {}
set clone_count 0
foreach gate $big_gates {
  set gated [output_net $gate]
  set regions [dict create]
  foreach load [loads_of $gated] {
    if {[cell_class [$load getInst]] ne "register" || [[$load getMTerm] getName] ne "CLK"} continue
    lassign [clone_center [$load getInst]] x y
    dict lappend regions [clone_region $x $y] [list $load $x $y]
  }
  set parts {}
  dict for {region points} $regions {
    foreach cluster [clone_parts $points] {
      lappend parts [list $region $cluster]
    }
  }
  # The largest part keeps the original gate.
  set parts [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $parts]
  set clk_net [[$gate findITerm CLK] getNet]
  set ena_net [[$gate findITerm ENA] getNet]
  set se_net [[$gate findITerm SE] getNet]
  set summary {}
  set k 0
  foreach part $parts {
    lassign $part region cluster
    if {$k == 0} {
      set inst $gate
      $inst swapMaster $clone_master
      set net $gated
    } else {
      set name "[$gate getName]_clone_$k"
      set inst [odb::dbInst_create $block $clone_master $name]
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType [$gated getSigType]
      [$inst findITerm CLK] connect $clk_net
      [$inst findITerm ENA] connect $ena_net
      if {$se_net ne "NULL"} { [$inst findITerm SE] connect $se_net }
      [$inst findITerm GCLK] connect $net
      foreach p $cluster {
        set load [lindex $p 0]
        $load disconnect
        $load connect $net
      }
      incr clone_count
    }
    lassign [clone_centroid $cluster] cx cy
    set master [$inst getMaster]
    $inst setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend clone_insts $inst
    lappend summary [format "%s:%d/%.0fum" $region [llength $cluster] [expr {[clone_diameter $cluster] / 1000.0}]]
    incr k
  }
  puts "TRIAL: clone [$gate getName] ([llength [loads_of $gated]] flops left on it) into $k parts: [join $summary { }]"
}

# Legalisation of the gates alone: every other placed cell is FIRM while
# the detailed placer runs, so that no flop moves.
set firmed {}
set clone_set [dict create]
foreach inst $clone_insts { dict set clone_set [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $clone_set [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend firmed $inst
  }
}
set wanted {}
foreach inst $clone_insts { lappend wanted [list $inst {*}[$inst getLocation]] }
detailed_placement
foreach inst $firmed { $inst setPlacementStatus PLACED }
set moved_max 0
foreach item $wanted {
  lassign $item inst x y
  lassign [$inst getLocation] lx ly
  set moved_max [expr {max($moved_max, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "TRIAL: %d large gates, %d clones made %s; legalised, largest move %.2f um" \
  [llength $big_gates] $clone_count $clone_master_name [expr {$moved_max / 1000.0}]]

# TRIAL: with TRIAL_STOP_AFTER_CLONE the database after the clone step is
# written and the run ends (check of the step alone, no tree).
if {[info exists ::env(TRIAL_STOP_AFTER_CLONE)]} {
  file mkdir $output_dir
  write_db $output_dir/okabena_flr_cloned.odb
  exit 0
}

# SRAM CLOCK PINS AND EXPORTS OFF THE TREE
# The tree builder puts macros on a tree of their own, 150 ps early. Their
# clock pins are taken off before the tree and hung on the register tree
# after it. The export ports' buffers come off too, and get their own
# chains below.
set sram_pins {}
set export_buffers {}
foreach net [network_nets $core_root] {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[cell_class $inst] eq "block"} {
      lappend sram_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
# A port without its own buffer (its pin on the clock net itself) gets one.
foreach port {clk_out_w clk_out_e} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [cell_class $driver] eq "buffer" && [llength [loads_of $net]] == 0} {
    [$driver findITerm A] disconnect
    $driver swapMaster [$db findMaster BUFx12_ASAP7_75t_$flavour]
  } else {
    set driver [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_$flavour] "clock_port_$port"]
    set port_net [odb::dbNet_create $block "clock_port_net_$port"]
    $bterm disconnect
    $bterm connect $port_net
    [$driver findITerm Y] connect $port_net
    $driver setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
    $driver setPlacementStatus PLACED
  }
  lappend export_buffers $port $driver
}
puts "CTS: [llength $sram_pins] SRAM clock pins off the tree"

# ROOT
# The core mux goes right outside the PLL keep-out (10 um), level with
# u_pll/CLKOUT on the PLL's nearest edge, unless the floorplan fixed it.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set keepout [ord::microns_to_dbu 11.0]
set pll_box [[$block findInst u_pll] getBBox]
set pin_box [[[$block findInst u_pll] findITerm CLKOUT] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set edges [list \
  [list [expr {$pin_x - [$pll_box xMin]}] [expr {[$pll_box xMin] - $keepout}] $pin_y] \
  [list [expr {[$pll_box xMax] - $pin_x}] [expr {[$pll_box xMax] + $keepout}] $pin_y] \
  [list [expr {$pin_y - [$pll_box yMin]}] $pin_x [expr {[$pll_box yMin] - $keepout}]] \
  [list [expr {[$pll_box yMax] - $pin_y}] $pin_x [expr {[$pll_box yMax] + $keepout}]]]
lassign [lindex [lsort -integer -index 0 $edges] 0] distance root_x root_y
# A mux that the floorplan fixed stays where it is.
if {[$core_mux getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
  lassign [center $core_mux] root_x root_y
} else {
  $core_mux setLocation $root_x $root_y
  $core_mux setPlacementStatus PLACED
}
# The mux is on every core clock path: SLVT.
regsub {_ASAP7_75t_[A-Z]+$} [[$core_mux getMaster] getName] "_ASAP7_75t_SL" mux_master
$core_mux swapMaster [$db findMaster $mux_master]
puts "CTS: core mux $mux_master [$core_mux getPlacementStatus] at [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] um"

# TRUNK
# The trunk runs from the mux towards the centre of the core sinks, where
# the tree builder puts its root buffer: a BUFx24 beside the mux and a
# repeater every 200 um at most. The trunk buffers are FIRM during the tree,
# because the builder moves the driver of a root net to the tree's centre (an
# extra stage, 30 ps). A BUFx24 drives 200 um of M5 faster than two stages
# do. Every register and clock gate on the root net moves to the trunk's
# last net, the tap.
set sinks {}
set x_min 1e18
set y_min 1e18
set x_max -1e18
set y_max -1e18
foreach iterm [loads_of $core_root] {
  lappend sinks $iterm
  lassign [center [$iterm getInst]] x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
foreach pin $sram_pins {
  lassign [center [lindex $pin 0]] x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set tap_x [expr {round(($x_min + $x_max) / 2)}]
set tap_y [expr {round(($y_min + $y_max) / 2)}]
set length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
set segments [expr {max(1, int(ceil($length / double([ord::microns_to_dbu 200.0]))))}]
set trunk_master [$db findMaster $trunk_buffer]
set previous $core_root
set trunk_nets {}
set trunk_buffers {}
for {set i 0} {$i < $segments} {incr i} {
  set fraction [expr {double($i) / $segments}]
  set inst [odb::dbInst_create $block $trunk_master "clock_trunk_$i"]
  $inst setLocation [expr {round($root_x + ($tap_x - $root_x) * $fraction)}] [expr {round($root_y + ($tap_y - $root_y) * $fraction)}]
  $inst setPlacementStatus FIRM
  lappend trunk_buffers $inst
  set net [odb::dbNet_create $block "clock_trunk_net_$i"]
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $net
  lappend trunk_nets $net
  set previous $net
}
set tap [lindex $trunk_nets end]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap
}
puts "CTS: trunk of $segments x $trunk_buffer, [expr {$length / 1000.0}] um to the tap at [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}] um, [llength $sinks] sinks on the tap"

# TRIAL: NE STRIP ON TREES OF ITS OWN
# The builder's H-tree over the whole die puts branch points on the SRAM
# column x 110.5-144.0; legalised into the channel west of it, the branch
# buffers drove the NE strip's leaf buffers 60 to 115 um away (stages of 66
# to 104 ps, slew up to 251 ps; NE ungated flops up to 395.7 ps in t0 and t7).
# With TRIAL_NE the registers on the tap in the strip x > 144.0, y > 122.7 um
# go to three taps of their own (56 um tall each), each fed from the tap net
# by an inverter chain (INVx11 SLVT, even count, one every 70 um at most:
# 133 ps over 274 um against 152 for two BUFx24 in the chain test).
proc um {v} { return [ord::microns_to_dbu $v] }
set ne_taps {}
set ne_heads {}
if {[info exists ::env(TRIAL_NE)]} {
  # TRIAL_NE_CHAIN: INV (INVx11, even count, 70 um) or BUF (BUFx24, 140 um).
  # With INVx11 (t8) the NE flops got no or half-period arrivals; not traced.
  set chain_kind [expr {[info exists ::env(TRIAL_NE_CHAIN)] ? $::env(TRIAL_NE_CHAIN) : "INV"}]
  set chain_master [$db findMaster [expr {$chain_kind eq "INV" ? "INVx11_ASAP7_75t_SL" : $trunk_buffer}]]
  set parts [dict create]
  foreach iterm [loads_of $tap] {
    set inst [$iterm getInst]
    if {[cell_class $inst] ne "register"} continue
    lassign [center $inst] x y
    if {$y < [um 122.7]} continue
    # TRIAL_MID: the 20 um channel between the SRAM columns gets its own tree
    # too (t10: with NE out, its flops came up to 397.5 ps on the main tree).
    if {[info exists ::env(TRIAL_MID)] && $x >= [um 90.4] && $x < [um 110.5]} {
      set name MID
    } elseif {$x >= [um 144.0]} {
      set name [expr {$y < [um 178.7] ? "NE1" : ($y < [um 234.7] ? "NE2" : "NE3")}]
    } else {
      continue
    }
    dict lappend parts $name $iterm
  }
  lassign [center [lindex $trunk_buffers 0]] x0 y0
  # The NE chains hang on a BUFx24 of their own on the mux output, not on the
  # tap: the builder rebuilds the tap net and took the chains' first buffers
  # for sinks (t8, t9: NE flops at 441.8 ps or without arrival).
  set ne_root [odb::dbInst_create $block [$db findMaster $trunk_buffer] "clock_ne_root"]
  $ne_root setLocation $x0 [expr {$y0 + [um 1.0]}]
  $ne_root setPlacementStatus FIRM
  lappend trunk_buffers $ne_root
  set ne_root_net [odb::dbNet_create $block "clock_ne_root_net"]
  [$ne_root findITerm A] connect $core_root
  [$ne_root findITerm Y] connect $ne_root_net
  dict for {name iterms} $parts {
    set x_min 1e18; set y_min 1e18; set x_max -1e18; set y_max -1e18
    foreach iterm $iterms {
      lassign [center [$iterm getInst]] x y
      set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
    }
    set x1 [expr {round(($x_min + $x_max) / 2)}]
    set y1 [expr {round(($y_min + $y_max) / 2)}]
    # x first along y0 (south band, no macros), then y up the strip
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$chain_kind eq "INV"} {
      set count [expr {2 * max(1, int(ceil($length / double([um 140.0]))))}]
    } else {
      set count [expr {max(1, int(ceil($length / double([um 140.0]))))}]
    }
    set previous $ne_root_net
    for {set i 0} {$i < $count} {incr i} {
      set s [expr {$length * double($i) / $count}]
      if {$s <= abs($x1 - $x0)} {
        set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $s)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($s - abs($x1 - $x0)))}]
      }
      set inst [odb::dbInst_create $block $chain_master "clock_${name}_$i"]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend trunk_buffers $inst
      if {$i == 0} { lappend ne_heads $name $inst }
      set net [odb::dbNet_create $block "clock_${name}_net_$i"]
      [$inst findITerm A] connect $previous
      [$inst findITerm Y] connect $net
      set previous $net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $previous
    }
    lappend ne_taps $name $previous
    puts "TRIAL: $name: [llength $iterms] registers, $count x [$chain_master getName] over [expr {$length / 1000.0}] um to [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] um"
  }
}

# TREE
# Every net of both networks that drives registers is listed, so that nets
# behind clock gates get a tree too, and the trunk is not buffered again.
set clock_nets {}
foreach root [list $tap $ring_root] {
  foreach net [network_nets $root] {
    set registers 0
    foreach iterm [loads_of $net] {
      if {[cell_class [$iterm getInst]] eq "register"} { incr registers }
    }
    if {$registers > 0} { lappend clock_nets [$net getName] }
  }
}
# TRIAL: the NE taps hang on the mux output, outside the tap's network.
foreach {name net} $ne_taps {
  lappend clock_nets [$net getName]
}
puts "CTS: tree on [llength $clock_nets] nets"
# TRIAL: CLOCK GATES OFF THE TREE
# The builder puts the clock gates on its macro tree (clusters of up to 4
# gates, 168 um across, one level), which clocks every gate at 204 to 250 ps
# whatever its subtree: the twelve gates of 660 flops then came 25 to 55 ps
# after the ungated flops. With TRIAL_HANG_GATES their CLK pins come off
# before the tree (the gated nets are listed already) and are hung after it,
# like the SRAMs, at the net on the nearest leaf's path whose arrival plus
# the gate's own delay to its flops comes nearest the mean at the ungated flops.
set hung_gates {}
if {[info exists ::env(TRIAL_HANG_GATES)]} {
  foreach iterm [loads_of $tap] {
    set inst [$iterm getInst]
    if {[cell_class $inst] eq "clock_gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend hung_gates $inst
      $iterm disconnect
    }
  }
  puts "TRIAL: [llength $hung_gates] clock gates off the tree"
}
# TRIAL: gates of more than TRIAL_ICG_FLOPS flops get TRIAL_ICG_MASTER.
if {[info exists ::env(TRIAL_ICG_MASTER)]} {
  set resized 0
  foreach inst [$block getInsts] {
    if {[cell_class $inst] ne "clock_gate"} continue
    set gated [output_net $inst]
    if {$gated eq "NULL"} continue
    set count 0
    foreach iterm [loads_of $gated] { incr count }
    if {$count < $::env(TRIAL_ICG_FLOPS)} continue
    $inst swapMaster [$db findMaster $::env(TRIAL_ICG_MASTER)]
    incr resized
  }
  puts "TRIAL: $resized clock gates made $::env(TRIAL_ICG_MASTER)"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# -apply_ndr none: with the builder's own rule, repair_timing stopped with
# ODB-0445. The trunk gets its rule below.
# TRIAL: builder options from the environment (TRIAL_CTS_ARGS), defaults as committed.
set cts_args [list -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable -sink_clustering_size 30]
if {[info exists ::env(TRIAL_CTS_ARGS)]} { set cts_args [subst $::env(TRIAL_CTS_ARGS)] }
puts "TRIAL: clock_tree_synthesis $cts_args"
clock_tree_synthesis -clk_nets $clock_nets {*}$cts_args -apply_ndr none
foreach inst $trunk_buffers {
  $inst setPlacementStatus PLACED
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a feed buffer beside its clock pins, on the tree below its
# own net (one behind a clock gate stays behind it). The feed comes from a
# net on the path to the nearest leaf buffer: the one whose arrival, plus the
# buffer's delay, comes nearest to the mean arrival at the flops. Hung on a
# leaf net itself, a fakeregfile's two pins (50 fF) made that leaf 70 ps
# late at SS. Clock gates stay with the tree builder: hung the same way, a
# cluster of them loaded one net and came 60 ps late.
proc leaf_buffers {net} {
  set leaves {}
  foreach leaf [network_nets $net 0] {
    set registers 0
    foreach iterm [loads_of $leaf] {
      if {[cell_class [$iterm getInst]] eq "register"} { incr registers }
    }
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$registers > 0 && $driver ne "" && [cell_class $driver] eq "buffer"} {
      lappend leaves [list $driver {*}[center $driver]]
    }
  }
  return $leaves
}

proc nearest_leaf {net x y} {
  set best ""
  set best_distance 1e18
  # TRIAL: leaves of the NE and channel trees count too (t10: an SRAM by the
  # NE strip was fed from the main tree 60 um away, 402.6 ps).
  set leaves [leaf_buffers $net]
  if {[info exists ::ne_taps]} {
    foreach {name tap_net} $::ne_taps { lappend leaves {*}[leaf_buffers $tap_net] }
  }
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 0]
    }
  }
  if {$best eq ""} { error "CTS: no leaf buffer below [$net getName]" }
  return $best
}

# Input nets of a leaf buffer and of the buffers above it, leaf first.
proc feed_candidates {leaf} {
  set nets {}
  set buffer $leaf
  while {$buffer ne ""} {
    set net [[$buffer findITerm A] getNet]
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [cell_class $driver] ne "buffer"} break
    set buffer $driver
  }
  return $nets
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [pin_arrival $iterm] }
  }
  error "CTS: [$net getName] has no driver"
}

proc register_clock_pins {net} {
  set pins {}
  foreach leaf [network_nets $net 0] {
    foreach iterm [loads_of $leaf] {
      if {[cell_class [$iterm getInst]] eq "register"} { lappend pins $iterm }
    }
  }
  return $pins
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# TRIAL: NE BALANCE
# Each NE tap's flops against the mean at the other ungated flops: an early
# NE tap gets BUFx16f delay buffers ahead of its chain, two passes.
if {[llength $ne_taps]} {
  set ne_delays 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set ne_pins [dict create]
    set means [dict create]
    foreach {name net} $ne_taps {
      set pins [register_clock_pins $net]
      foreach pin $pins { dict set ne_pins $pin 1 }
      dict set means $name [mean_arrival $pins]
    }
    set sum 0.0
    set n 0
    foreach iterm [register_clock_pins $tap] {
      if {[dict exists $ne_pins $iterm]} continue
      set sum [expr {$sum + [pin_arrival $iterm]}]
      incr n
    }
    set main [expr {$sum / $n}]
    foreach {name head} $ne_heads {
      set early [expr {$main - [dict get $means $name]}]
      set count [expr {int(round($early / ($pass == 1 ? 25.0 : 30.0)))}]
      puts [format "TRIAL: pass %d %s mean %.1f ps, main tree %.1f ps, %d delay buffers" $pass $name [dict get $means $name] $main $count]
      if {$count <= 0} continue
      set input [$head findITerm A]
      set previous [$input getNet]
      $input disconnect
      lassign [center $head] x y
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "clock_ne_delay_[incr ne_delays]"]
        $buffer setLocation $x [expr {$y + 300 * ($i + 1)}]
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block "clock_ne_delay_net_$ne_delays"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $next
        set previous $next
      }
      $input connect $previous
    }
  }
}

# SRAMs: {instance, clock pins, tree net}
set hung {}
set sram_groups [dict create]
foreach pin $sram_pins {
  lassign $pin inst name net_name
  if {$net_name eq [$core_root getName]} { set net_name [$tap getName] }
  dict lappend sram_groups [list $inst $net_name] $name
}
dict for {key names} $sram_groups {
  lassign $key inst net_name
  set iterms [lmap name $names {$inst findITerm $name}]
  lappend hung [list $inst $iterms [$block findNet $net_name]]
}

set feeds {}
foreach item $hung {
  lassign $item inst iterms tree
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf $tree $x $y]
  set candidates [feed_candidates $leaf]
  set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "clock_feed_[incr feed_count]"]
  # Beside the pin: west of it for an SRAM, whose pins are on its left edge.
  $buffer setLocation [expr {max([[$block getCoreArea] xMin], $x - 2000)}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_feed_net_$feed_count"]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  [$buffer findITerm A] connect [lindex $candidates 0]
  lappend feeds [list $inst $buffer $iterms $candidates]
}

estimate_parasitics -placement
set target [mean_arrival [register_clock_pins $tap]]
foreach feed $feeds {
  lassign $feed inst buffer iterms candidates
  set input [$buffer findITerm A]
  set own [expr {[mean_arrival $iterms] - [pin_arrival $input]}]
  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    set error [expr {abs([net_arrival $candidate] + $own - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $candidate
    }
  }
  $input disconnect
  $input connect $best
  puts [format "CTS: %s on %s through %s, %.0f ps below the feed, %.0f ps off the mean" \
    [$inst getName] [$best getName] [$buffer getName] $own $best_error]
}

# TRIAL: CLOCK GATES ON THE REGISTER TREE
# Each gate starts on the output net of its nearest leaf buffer. Its own
# delay (mean at its flops less the arrival at the driver of the net it hangs
# on) is measured, and it moves to the net on that leaf's path whose arrival
# plus that delay comes nearest the mean at the ungated flops. Two passes:
# the second corrects for the wire to the new driver.
if {[llength $hung_gates]} {
  set gate_plan {}
  foreach gate $hung_gates {
    lassign [center $gate] x y
    set leaf [nearest_leaf $tap $x $y]
    set candidates [concat [list [output_net $leaf]] [feed_candidates $leaf]]
    [$gate findITerm CLK] connect [lindex $candidates 0]
    lappend gate_plan [list $gate $candidates]
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set target [mean_arrival [register_clock_pins $tap]]
    set moves {}
    foreach plan $gate_plan {
      lassign $plan gate candidates
      set clk [$gate findITerm CLK]
      set flops [register_clock_pins [output_net $gate]]
      if {[llength $flops] == 0} continue
      set own [expr {[mean_arrival $flops] - [net_arrival [$clk getNet]]}]
      set best ""
      set best_error 1e9
      foreach candidate $candidates {
        set error [expr {abs([net_arrival $candidate] + $own - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best $candidate
        }
      }
      lappend moves [list $clk $best]
      puts [format "TRIAL: pass %d gate %s (%d flops) own %.0f ps, on %s, %.0f ps off the mean %.0f" \
        $pass [$gate getName] [llength $flops] $own [$best getName] $best_error $target]
    }
    foreach move $moves {
      lassign $move clk best
      $clk disconnect
      $clk connect $best
    }
  }
}

# CLOCK GATES
# The builder hangs the clock gates on its macro tree, which reaches them
# early: gated flops came up to 70 ps before the others. A gate whose flops
# arrive more than 20 ps early gets buffers ahead of its CLK pin, one for
# each 25 ps (a lightly loaded tree buffer at SS).
estimate_parasitics -placement
set target [mean_arrival [register_clock_pins $tap]]
set delayed 0
foreach net [network_nets $tap] {
  foreach iterm [loads_of $net] {
    set gate [$iterm getInst]
    if {[cell_class $gate] ne "clock_gate" || [[$iterm getMTerm] getName] ne "CLK"} continue
    set flops [register_clock_pins [output_net $gate]]
    if {[llength $flops] == 0} continue
    set early [expr {$target - [mean_arrival $flops]}]
    # A gate whose flops have no clock arrival (the timer reports 1e30) is
    # left as it is; it gets no delay buffers.
    if {abs($early) > 1000.0} {
      puts [format "CTS: %s has no clock arrival at its flops, left as built" [$gate getName]]
      continue
    }
    set count [expr {int(round($early / 25.0))}]
    if {$early <= 20.0 || $count == 0} continue
    lassign [center $gate] x y
    set previous $net
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] "clock_gate_delay_[incr delayed]"]
      $buffer setLocation [expr {$x - 2000}] $y
      $buffer setPlacementStatus PLACED
      set next [odb::dbNet_create $block "clock_gate_delay_net_$delayed"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $next
      set previous $next
    }
    $iterm connect $previous
    puts [format "CTS: %s %.0f ps early, %d buffers ahead of CLK" [$gate getName] $early $count]
  }
}

# EXPORTS
# Each export is a chain of buffers from the core mux to its port: the
# first beside the mux, the rest evenly on the straight line to the port
# buffer (BUFx12). Count, size and flavour (the tree's, or SLVT where the
# east edge is too far) are chosen for the SS latency from u_pll/CLKOUT
# nearest 150 ps, without OCV derates. Wire dominates a short chain, so
# counts rise from 1 until the latency is past the band and still rising.
unset_timing_derate

proc build_export {port port_buffer master count} {
  global block db core_root core_mux
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  lassign [center $core_mux] x0 y0
  set x1 [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y1 [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  set previous $core_root
  set made {}
  for {set i 1} {$i <= $count} {incr i} {
    set name "${port}_export_$i"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set fraction [expr {double($i - 1) / $count}]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${port}_export_net_$i"]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    set previous $net
    lappend made $inst
  }
  $port_buffer setLocation $x1 $y1
  [$port_buffer findITerm A] connect $previous
  return $made
}

proc remove_export {made port_buffer} {
  [$port_buffer findITerm A] disconnect
  foreach inst $made {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc export_latency {port} {
  estimate_parasitics -placement
  set arrival [get_property [sta::get_port_pin_error port [get_ports $port]] arrival_max_rise]
  set source [get_property [get_pins u_pll/CLKOUT] arrival_max_rise]
  return [expr {$arrival - $source}]
}

set exports {}
foreach {port port_buffer} $export_buffers {
  set best {}
  set best_error 1e9
  # TRIAL: the search takes 40 s a step on this design; TRIAL_EXPORT_FIXED
  # gives the chains of the tree of record (W 7, E 2 x BUFx6f SLVT). The
  # chains start at the mux output, ahead of the tree, so they do not depend on it.
  set masters [lsort -unique [list BUFx6f_ASAP7_75t_$flavour BUFx12_ASAP7_75t_$flavour BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL]]
  if {[info exists ::env(TRIAL_EXPORT_FIXED)]} {
    set masters {}
    set best [dict get {clk_out_w {BUFx6f_ASAP7_75t_SL 7 0} clk_out_e {BUFx6f_ASAP7_75t_SL 2 0}} $port]
  }
  foreach master $masters {
    set previous_latency 1e9
    for {set count 1} {$count <= 8} {incr count} {
      set made [build_export $port $port_buffer $master $count]
      set latency [export_latency $port]
      remove_export $made $port_buffer
      puts [format "CTS: %s with %d x %s: %.1f ps" $port $count $master $latency]
      if {abs($latency - $export_target) < $best_error} {
        set best_error [expr {abs($latency - $export_target)}]
        set best [list $master $count $latency]
      }
      if {$latency > $export_target + 20 && $latency > $previous_latency} break
      set previous_latency $latency
    }
  }
  lassign $best master count latency
  set made [build_export $port $port_buffer $master $count]
  lappend exports $port $master $count $latency
  set names [list [$port_buffer getName]]
  foreach inst $made {
    lappend names [$inst getName]
  }
  set_dont_touch [get_cells $names]
  puts [format "CTS: %s: %d x %s, %.1f ps at SS" $port $count $master $latency]
}

# TRUNK RULE
# Nets of both trees above the leaves get double spacing on M5 to M7 (the
# width tables allow no double width there).
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk 0
foreach root [list $core_root $ring_root] {
  foreach net [network_nets $root] {
    set buffers 0
    foreach iterm [loads_of $net] {
      if {[cell_class [$iterm getInst]] eq "buffer"} { incr buffers }
    }
    if {$buffers > 0} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk
    }
  }
}
puts "CTS: rule clock_trunk on $trunk nets"

# REPORTS
# Timing repair is the next stage (flow/repair.tcl).
set out [open $output_dir/cts.rpt w]
puts $out "clock tree of [file tail $input_odb] by flow/cts.tcl"
puts $out "tree buffer: $tree_buffer"
puts $out "tree nets: [llength $clock_nets]"
puts $out "SRAM clock pins on the register tree: [llength $sram_pins]"
foreach {port master count latency} $exports {
  puts $out [format "%s: %d x %s, %.1f ps at SS (placement estimate)" $port $count $master $latency]
}
close $out

# Supplies of the new cells are connected by the repair stage, which also
# legalizes them.
write_db $output_dir/okabena_flr.odb
