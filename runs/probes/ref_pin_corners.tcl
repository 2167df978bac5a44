# Probe: which register the port budgets take as reference pin
# (at_mean_arrival) with the corners of CORNERS loaded in one session, the
# clock arrival of that register and of those in REF_PINS, and the hold
# slack from the ports of PORTS (default ring_in_node*). Run from the
# project root, once with CORNERS="ss ff" and once with CORNERS=ff:
#   CORNERS="ss ff" LIBS_SS="<SS list of flow/route.mk>" LIBS_FF="<FF list>" \
#   ODB=<database> SDC=constraints/shift.sdc [SPEF=<spef>] [REF_PINS=...] \
#   openroad -no_init -exit runs/probes/ref_pin_corners.tcl
# Without SPEF the parasitics are the placement estimate.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB)
source flow/rename_brackets.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(SPEF)]} {
  foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(SDC)
puts "corners loaded: $corners"
# the chosen register, and the registers named in REF_PINS, with their
# clock arrival (mean of early and late) at each corner loaded
set pins [array names ::clock_arrival::chosen]
foreach key [lsort $pins] {
  puts "reference pin: $key"
}
set names {}
foreach key $pins { lappend names [lindex [split $key ,] 1] }
if {[info exists ::env(REF_PINS)]} { lappend names {*}$::env(REF_PINS) }
foreach name $names {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner seconds} $corners {
      puts [format "clock arrival of %s at %s: %s %.2f ps" $clock $corner $name [expr {$seconds * 1e12}]]
    }
  }
}
# hold from the ports of PORTS (default ring_in_node[*]) at each corner
set ports [get_ports [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "ring_in_node*"}]]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -from $ports -corner $corner -group_path_count 3 -endpoint_path_count 1] {
    puts [format "hold at %s from %s to %s: %.2f ps" $corner [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
