# Gating check: every flop's clock pin is gated as before.
# BEFORE_ODB (the scan database) and AFTER_ODB (a tree) are read side by side.
# For each flop, the clock path is walked up from its CLK pin to the first
# cell that is neither a buffer, an inverter nor a clock gate (the clock mux).
# Its signature is the list of ENA and SE nets of the clock gates on that
# path, the inverter parity and that root cell. A gate whose ENA is driven by
# a TIEHI gates nothing (the tree stage removes such gates) and is left out.
# The check fails if any flop's signature or place differs, or a flop is
# missing; it prints the first 20 differences.
proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} { return block }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return register }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  return logic
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc tied_high {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]}]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Signature of a clock net, memoised by net name in the array named memo.
proc signature {net memo_name} {
  upvar #0 $memo_name memo
  set key [$net getName]
  if {[info exists memo($key)]} { return $memo($key) }
  set gates {}
  set inversions 0
  set root "-"
  set current $net
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq ""} {
      set bterms [$current getBTerms]
      set root [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "undriven"}]
      break
    }
    set inst [$driver getInst]
    set class [cell_class [$inst getMaster]]
    if {$class eq "buffer" || $class eq "inverter"} {
      if {$class eq "inverter"} { incr inversions }
      set current [[$inst findITerm A] getNet]
    } elseif {$class eq "clock_gate"} {
      set ena [[$inst findITerm ENA] getNet]
      if {![tied_high $ena]} {
        lappend gates "[net_name $ena]/[net_name [[$inst findITerm SE] getNet]]"
      }
      set current [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
    if {$current eq "NULL"} {
      set root "open"
      break
    }
  }
  set memo($key) [list $gates [expr {$inversions % 2}] $root]
  return $memo($key)
}

# {flop name -> {signature x y orient}} of one database.
proc flops_of {block memo_name} {
  set result [dict create]
  foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] ne "register"} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL"} continue
    set net [$clk getNet]
    set sig [expr {$net eq "NULL" ? [list {} 0 unconnected] : [signature $net $memo_name]}]
    dict set result [$inst getName] [list $sig {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(BEFORE_ODB)
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(AFTER_ODB)
set before [flops_of [[$before_db getChip] getBlock] memo_before]
set after [flops_of [[$after_db getChip] getBlock] memo_after]

set errors 0
set gated 0
dict for {name value} $before {
  lassign $value sig x y orient
  if {[llength [lindex $sig 0]] > 0} { incr gated }
  if {![dict exists $after $name]} {
    if {[incr errors] <= 20} { puts "MISSING $name" }
    continue
  }
  lassign [dict get $after $name] sig2 x2 y2 orient2
  if {$sig2 ne $sig} {
    if {[incr errors] <= 20} { puts "GATING $name: before {$sig} after {$sig2}" }
  }
  if {$x2 != $x || $y2 != $y || $orient2 ne $orient} {
    if {[incr errors] <= 20} { puts "MOVED $name: $x $y $orient to $x2 $y2 $orient2" }
  }
}
dict for {name value} $after {
  if {![dict exists $before $name]} {
    if {[incr errors] <= 20} { puts "NEW $name" }
  }
}
puts "check_gating: [dict size $before] flops before, [dict size $after] after, $gated behind an enabling gate, $errors differences"
if {$errors > 0} {
  puts "GATING FAIL"
  exit 1
}
puts "GATING PASS"
