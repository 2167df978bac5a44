# Bad input for check_gating.tcl: one flop of a clone of FROM_GATE moves to
# the gated net of a clone of TO_GATE (another ENA net). Written to BAD_ODB.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set from [$block findInst $::env(FROM_GATE)]
set to [$block findInst $::env(TO_GATE)]
if {[[[$from findITerm ENA] getNet] getName] eq [[[$to findITerm ENA] getNet] getName]} {
  error "bad_gating: $::env(FROM_GATE) and $::env(TO_GATE) share their ENA net"
}
# First flop below FROM_GATE, through the buffers of its tree.
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    if {[string match BUF* $name]} {
      set found [first_flop [[$inst getFirstOutput] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
set pin [first_flop [[$from findITerm GCLK] getNet]]
$pin disconnect
$pin connect [[$to findITerm GCLK] getNet]
puts "bad_gating: [[$pin getInst] getName] moved from $::env(FROM_GATE) to $::env(TO_GATE)"
write_db $::env(BAD_ODB)
