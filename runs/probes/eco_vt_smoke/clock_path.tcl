# Smoke probe: walks the clock path of tag bank 4's clock pins back to u_pll
# and prints each driver's master, output arrival (ps, SS, derated) and
# fanout. Run from the project root with LIBS_SS, ODB and SPEF set:
#   openroad -no_init -exit runs/probes/eco_vt_smoke/clock_path.tcl
define_corners ss
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
read_db $::env(ODB)
source flow/rename_brackets.tcl
read_spef -corner ss $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set block [ord::get_db_block]
# masters of the clock cells by count
proc walk {pin} {
  for {set i 0} {$i < 40} {incr i} {
    set net [get_nets -of_objects $pin]
    if {$net eq "NULL" || $net eq ""} break
    set drv [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $drv]
    set inst [sta::sta_to_db_inst $cell]
    puts [format "  %-50s %-28s out %7.1f  fanout %d" [$inst getName] [[$inst getMaster] getName] [get_property $drv arrival_max_rise] [llength [get_pins -of_objects $net -filter "direction == input"]]]
    if {[$inst getName] eq "u_pll"} break
    set pin ""
    foreach in [get_pins -of_objects $cell -filter "direction == input"] {
      set n [get_nets -quiet -of_objects $in]
      if {$n eq "NULL" || $n eq ""} continue
      if {[get_property $in lib_pin_name] in {A CLK A1}} { set pin $in; break }
    }
    if {$pin eq ""} break
  }
}
foreach i [$block getInsts] { if {[string match "*tagtab*bank*4*u_macro" [$i getName]]} { set inst $i } }
puts "tag bank 4: [$inst getName] [[$inst getMaster] getName]"
foreach it [$inst getITerms] {
  set mt [[$it getMTerm] getName]
  if {$mt in {rclk wclk clk}} {
    set pin [get_pins "[$inst getName]/$mt"]
    puts "sink $mt arrival [get_property $pin arrival_max_rise]"
    walk $pin
  }
}
