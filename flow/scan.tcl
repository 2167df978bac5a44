# SETTINGS
set input_odb $::env(SCAN_INPUT_ODB)
set output_dir $::env(SCAN_OUTPUT_DIR)
set chain_count 16
set async_ports {rst_n}
set exclude_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude_patterns $::env(SCAN_EXCLUDE)
}
set_thread_count 4

read_db $input_odb
foreach lib $::env(SCAN_LIBERTY) {
  read_liberty $lib
}
# The SDC tells repair_design which nets are clocks.
read_sdc $::env(SCAN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $output_dir

# CELL CLASSES
# ASAP7 names its sequential cells DFF*, SDF*, DHL*, DLL* and ICG*.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return block }
  if {[regexp {^DFFH?QNx} $name]} { return flop }
  if {[regexp {^(DFFHQx|DFFLQ)} $name]} { return other_flop }
  if {[regexp {^SDF} $name]} { return scan_flop }
  if {[regexp {^DFFASR} $name]} { return async_flop }
  if {[regexp {^(DHL|DLL)} $name]} { return latch }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  return logic
}

proc is_sequential {class} {
  return [expr {$class in {block flop other_flop scan_flop async_flop latch}}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [list pin $iterm] }
  }
  return {none {}}
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

# CLOCK DOMAINS
# A clock net's sources are found by walking back through buffers, gates and
# the clock muxes (every input) and through clock gates (CLK only). The core
# domain is whatever reaches u_pll/CLKOUT, the ring domain whatever reaches
# the ring_clk port; test_clk reaches both through the muxes. The ref
# domain (the ref_clk port, no mux) holds only the PLL control flops, their
# retimed reset and u_clkrst.u_lock_ref (rtl/clkrst.sv): none may join a
# chain, since shift data must not reach the PLL.
array set clock_sources {}
proc sources_of {net} {
  global clock_sources
  set key [$net getName]
  if {[info exists clock_sources($key)]} { return $clock_sources($key) }
  set clock_sources($key) {}
  lassign [net_driver $net] kind driver
  set found {}
  if {$kind eq "port"} {
    if {$driver in {ring_clk test_clk ref_clk}} { set found [list $driver] }
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set class [cell_class $inst]
    if {[$inst getName] eq "u_pll" && [[$driver getMTerm] getName] eq "CLKOUT"} {
      set found {core}
    } elseif {$class eq "clock_gate"} {
      set found [sources_of [[$inst findITerm CLK] getNet]]
    } elseif {![is_sequential $class]} {
      foreach iterm [input_iterms $inst] {
        lappend found {*}[sources_of [$iterm getNet]]
      }
    }
  }
  set clock_sources($key) [lsort -unique $found]
  return $clock_sources($key)
}

proc domain_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return none }
  set sources [sources_of [$iterm getNet]]
  if {"core" in $sources} { return core }
  if {"ring_clk" in $sources} { return ring }
  if {"ref_clk" in $sources} { return ref }
  return none
}

# FLOPS
set plain_flops {}
set other_flops {}
array set domain {}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class eq "flop"} {
    lappend plain_flops $inst
    set domain([$inst getName]) [domain_of $inst]
  } elseif {$class eq "other_flop"} {
    lappend other_flops [$inst getName]
  } elseif {$class in {scan_flop async_flop latch}} {
    set domain([$inst getName]) [domain_of $inst]
  }
}
# DFFHQx4 and falling-edge flops have no scan twin of the same polarity;
# synthesis must not use them.
if {[llength $other_flops] > 0} {
  error "SCAN: [llength $other_flops] flops without a scan twin, e.g. [lrange $other_flops 0 4]"
}
foreach inst $plain_flops {
  if {$domain([$inst getName]) eq "none"} {
    error "SCAN: no clock domain found for [$inst getName]"
  }
}
puts "SCAN: [llength $plain_flops] plain flops"

# SYNCHRONIZERS
# A first stage takes a foreign signal (a flop of the other domain, an
# asynchronous port or a PLL output other than CLKOUT) within three gates,
# and its output reaches exactly one flop, the next stage. Both stages stay
# plain flops, so that no chain passes through or ends on a synchronizer.
proc foreign_inputs {iterm own_domain depth} {
  global domain async_ports
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} { return [expr {$driver in $async_ports}] }
  if {$kind ne "pin"} { return 0 }
  set inst [$driver getInst]
  set class [cell_class $inst]
  if {[$inst getName] eq "u_pll"} { return [expr {[[$driver getMTerm] getName] ne "CLKOUT"}] }
  if {[is_sequential $class]} {
    set name [$inst getName]
    return [expr {[info exists domain($name)] && $domain($name) ne $own_domain}]
  }
  if {$depth == 0} { return 0 }
  foreach input [input_iterms $inst] {
    if {[foreign_inputs $input $own_domain [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

# Loads of a flop output, through buffers and inverters.
proc sequential_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set class [cell_class $inst]
    if {$class eq "buffer"} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend loads {*}[sequential_loads [$out getNet]] }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0} { lappend loads port }
  return $loads
}

proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  set loads [sequential_loads $net]
  if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} { return "" }
  set load [lindex $loads 0]
  set class [cell_class [$load getInst]]
  if {$class ni {flop scan_flop async_flop} || [[$load getMTerm] getName] ne "D"} { return "" }
  return [$load getInst]
}

array set excluded {}
foreach inst $plain_flops {
  set name [$inst getName]
  if {![foreign_inputs [$inst findITerm D] $domain($name) 3]} continue
  set second [next_stage $inst]
  if {$second eq ""} continue
  set excluded($name) "synchronizer first stage"
  set excluded([$second getName]) "synchronizer stage after [$inst getName]"
  set third [next_stage $second]
  if {$third ne ""} {
    set excluded([$third getName]) "synchronizer stage after [$second getName]"
  }
}
foreach inst $plain_flops {
  foreach pattern $exclude_patterns {
    if {[string match $pattern [$inst getName]]} { set excluded([$inst getName]) "named in SCAN_EXCLUDE" }
  }
}
puts "SCAN: [array size excluded] flops kept out of the chains"
foreach inst $plain_flops {
  set name [$inst getName]
  if {$domain($name) eq "ref" && ![info exists excluded($name)]} {
    error "SCAN: ref_clk flop $name is neither a synchronizer nor named in SCAN_EXCLUDE"
  }
}

# SWAP TO SCAN FLOPS
# scan_replace crashes on asap7, and swapMaster refuses a master with more
# pins, so each flop is created again as SDFHx<n> with the same name, place
# and nets. SDFH has the same QN polarity as DFFHQN.
set scan_flops {}
foreach inst $plain_flops {
  set name [$inst getName]
  if {[info exists excluded($name)]} continue
  set old_master [[$inst getMaster] getName]
  regsub {^DFFHQNx} $old_master {SDFHx} new_name
  set master [$db findMaster $new_name]
  if {$master eq "NULL"} { error "SCAN: no master $new_name" }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
  }
  lappend scan_flops $new
}
puts "SCAN: [llength $scan_flops] flops swapped to SDFH"

# The scan twins are wider (1.35 um for 1.08 um at x1).
detailed_placement
check_placement

# PORTS
proc place_near {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The net behind an input port's buffer; a buffer is added if the port has none.
proc input_side {port} {
  global block db
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "SCAN: no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[cell_class $inst] eq "buffer"} {
      set output [$inst getFirstOutput]
      if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_input_net_$port"] }
      return [$output getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_input_$port"]
  place_near $buffer $bterm
  set out [odb::dbNet_create $block "scan_input_net_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $out
}

# Reconnect an output port that RTL tied low to the net given: the tie is
# found back through the port's buffers and replaced by the net.
proc drive_output {port net} {
  global block
  set bterm [$block findBTerm $port]
  lassign [net_driver [$bterm getNet]] kind driver
  set tie ""
  while {$kind eq "pin"} {
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie $inst
      break
    }
    if {[cell_class $inst] ne "buffer"} break
    set input [$inst findITerm A]
    lassign [net_driver [$input getNet]] kind next
    if {$kind eq "pin" && [string match TIELO* [[[$next getInst] getMaster] getName]]} {
      set tie [$next getInst]
      $input disconnect
      $input connect $net
      break
    }
    set driver $next
  }
  if {$tie eq ""} { error "SCAN: $port is not tied low in the netlist" }
  if {[cell_class $inst] ne "buffer"} { error "SCAN: $port is driven by its tie cell, with no buffer" }
  set tie_net [[$tie findITerm L] getNet]
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
}

# CHAIN COUNT PER DOMAIN
# Core and ring flops shift on separate trees, so they never share a chain
# and no lockup latch is needed. The split gives the shortest longest chain.
set members(core) {}
set members(ring) {}
foreach inst $scan_flops {
  lappend members($domain([$inst getName])) $inst
}
set core_count [llength $members(core)]
set ring_count [llength $members(ring)]
set best_ring 0
set best_length $core_count
if {$ring_count > 0} {
  set best_length 1e12
  for {set ring_chains 1} {$ring_chains < $chain_count} {incr ring_chains} {
    set core_chains [expr {$chain_count - $ring_chains}]
    set longest [expr {max(($core_count + $core_chains - 1) / $core_chains, ($ring_count + $ring_chains - 1) / $ring_chains)}]
    if {$longest < $best_length} {
      set best_length $longest
      set best_ring $ring_chains
    }
  }
}
set chains_of(ring) $best_ring
set chains_of(core) [expr {$chain_count - $best_ring}]
puts "SCAN: core $core_count flops in $chains_of(core) chains, ring $ring_count flops in $chains_of(ring) chains"

# STITCH ORDER
# Each domain's flops are cut into vertical stripes of equal count, one a
# chain. A chain runs north through the stripe's west half and back south
# through its east half, so it starts and ends near the south edge, where
# the scan ports are. Each half is walked in bands 2 um high, east and west
# in turn, so that each flop's successor is a near neighbour. A true
# nearest-neighbour search is quadratic: minutes a chain at 1,300 flops.
set band [ord::microns_to_dbu 2.0]
proc walk {points direction} {
  global band
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {$y / $band}]
    if {$direction < 0} { set row [expr {-$row}] }
    # odd bands run west, even bands east
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set order {}
  foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $point 0]
  }
  return $order
}

set chains {}
foreach dom {core ring} {
  if {$chains_of($dom) == 0} continue
  set points {}
  foreach inst $members($dom) {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set total [llength $points]
  for {set k 0} {$k < $chains_of($dom)} {incr k} {
    set first [expr {$k * $total / $chains_of($dom)}]
    set last [expr {($k + 1) * $total / $chains_of($dom) - 1}]
    set stripe [lrange $points $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [walk [lrange $stripe 0 [expr {$half - 1}]] 1]
    set east [walk [lrange $stripe $half end] -1]
    set x_mean [expr {([lindex $stripe 0 1] + [lindex $stripe end 1]) / 2}]
    lappend chains [list $x_mean $dom [concat $west $east]]
  }
}

# Chains west to east take the scan_in ports in the order of their pins.
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} { error "SCAN: no port scan_in\[$k\]" }
  lappend ports [list $k [[$bterm getBBox] xMin]]
}
set ports [lsort -integer -index 1 $ports]
set chains [lsort -integer -index 0 $chains]

# STITCH
set scan_enable [input_side scan_en]

# Clock gates pass the clock in shift: their test enable (tied low by
# synthesis) goes to scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[cell_class $inst] eq "clock_gate"} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "SCAN: $gates clock gates enabled by scan_en"
set report [open $output_dir/chains.tsv w]
puts $report "chain\torder\tflop\tdomain"
set summary {}
foreach chain $chains port $ports {
  lassign $chain x_mean dom flops
  set k [lindex $port 0]
  set previous [input_side "scan_in\[$k\]"]
  set order 0
  set wire 0
  foreach inst $flops {
    incr order
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[incr ::link_count]"]
      $output connect $previous
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$order > 1} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    puts $report "$k\t$order\t[$inst getName]\t$dom"
  }
  set last [lindex $flops end]
  if {[info exists excluded([$last getName])]} { error "SCAN: chain $k ends on a synchronizer" }
  drive_output "scan_out\[$k\]" $previous
  lappend summary [list $k $dom $order [expr {$wire / 1000.0}] [[lindex $flops 0] getName] [$last getName]]
}
close $report
# The tree stage stitches the chains again by clock arrival
# (flow/restitch.tcl) and writes the list that scan_flush reads to
# cts/chains.tsv; this list is its input.

# BUFFERING
# scan_en reaches every SE pin; repair_design builds its buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
set out [open $output_dir/scan.rpt w]
puts $out "scan insertion of [file tail $input_odb] by flow/scan.tcl"
puts $out "plain flops found: [llength $plain_flops]"
puts $out "swapped to SDFH: [llength $scan_flops]"
puts $out "kept out of the chains: [array size excluded]"
foreach name [lsort [array names excluded]] {
  puts $out "  $name ($domain($name)): $excluded($name)"
}
puts $out "clock gates with SE on scan_en: $gates"
puts $out "chains: [llength $summary] (core $chains_of(core), ring $chains_of(ring))"
puts $out "chain\tdomain\tlength\tlink_um\tfirst\tlast"
foreach row [lsort -integer -index 0 $summary] {
  puts $out [join $row "\t"]
}
close $out
puts [exec cat $output_dir/scan.rpt]

# New cells take their supplies from the database's global connection rules.
global_connect
write_db $output_dir/okabena_flr.odb
write_verilog $output_dir/okabena_flr.v
