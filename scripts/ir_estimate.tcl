# STATIC IR DROP ESTIMATE ON VDD OR VSS
# The project's own estimate of the sign-off's static drop on one core net:
# OpenROAD's PSM on the database's supply shapes, with the sign-off's layer
# and via resistances, each instance drawing the total power that a power
# table gives it (the sign-off's power/instances.tsv format), and the net fed
# at the feed points that the power TOML lists under sources.NET.
# Macros draw the table's power plus the limits' [power] macro_mw of their
# master, as the sign-off adds it.
# Prints the worst drop (mV, % of the supply) and its place, the worst
# standard cell, the worst drop at each SRAM instance, and "IR ESTIMATE PASS"
# or "IR ESTIMATE MISS" against the bound.
#
# Environment:
#   IR_ODB          database (required)
#   IR_NET          VDD or VSS (required)
#   IR_POWER_TABLE  power table: a tab-separated header naming the columns
#                   "instance" and "total_w" (W), one instance a line (required)
#   IR_OUTPUT_DIR   voltage file and report (required)
#   IR_POWER_TOML   feed points (default signoff/okabena_flr.power.toml)
#   IR_LIMITS       limits with [power] macro_mw (default
#                   signoff/okabena_flr.limits.toml)
#   IR_LIMIT_PCT    bound in % of the supply (default: ir_drop_pct of the limits)
#
# Exit status: 0 within the bound, 1 over it, 2 on a bad input (nothing solved).
# Only supply shapes enter the solver; signal wires are not looked at.
# The database is read, never written.

set supply 0.7
# A feed point is a square of the pad's M9 landing, as the sign-off draws it
set feed_size_um 1.6

proc fail {message} {
  puts "IR ESTIMATE FAIL: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {IR_ODB IR_NET IR_POWER_TABLE IR_OUTPUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(IR_ODB)
set net_name $::env(IR_NET)
set table_file $::env(IR_POWER_TABLE)
set output_dir $::env(IR_OUTPUT_DIR)
set toml [env_or IR_POWER_TOML signoff/okabena_flr.power.toml]
set limits [env_or IR_LIMITS signoff/okabena_flr.limits.toml]
if {$net_name ni {VDD VSS}} {
  fail "IR_NET is $net_name, not VDD or VSS"
}
foreach file [list $odb $table_file $toml $limits] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $output_dir

# LIMITS
# ir_drop_pct, and macro_mw.MASTER under [power]
set limit_pct ""
set macro_mw [dict create]
set in [open $limits]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit_pct $value
  }
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $in
set limit_pct [env_or IR_LIMIT_PCT $limit_pct]
if {$limit_pct eq ""} {
  fail "no ir_drop_pct in $limits and no IR_LIMIT_PCT"
}

# FEED POINTS
# Lines of the form ["M9", x, y] after "sources.NET = [". Every point must be
# on the top layer of the net's shapes (checked after reading the database),
# where the bumps land.
proc feed_points {toml net} {
  set in [open $toml]
  set points {}
  set inside 0
  while {[gets $in line] >= 0} {
    if {[regexp "^sources\\.$net = \\\[" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^\]} $line]} break
    if {![regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
      close $in
      fail "unparsed line in $toml under sources.$net: $line"
    }
    lappend points [list $layer $x $y]
  }
  close $in
  return $points
}
set points [feed_points $toml $net_name]
if {[llength $points] == 0} {
  fail "no feed points for $net_name in $toml"
}

# POWER TABLE
# Columns are found by the header's names, so extra or reordered columns do
# not matter. Instances with no power are left out, as the sign-off does.
set in [open $table_file]
if {[gets $in header] < 0} {
  fail "$table_file is empty"
}
set columns [split $header "\t"]
set name_col [lsearch -exact $columns instance]
set power_col [lsearch -exact $columns total_w]
if {$name_col < 0 || $power_col < 0} {
  fail "$table_file: header has no instance and total_w columns: $header"
}
set table_power [dict create]
set table_total 0.0
set rows 0
while {[gets $in line] >= 0} {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  set watts [lindex $fields $power_col]
  if {![string is double -strict $watts]} {
    close $in
    fail "$table_file: no number in total_w: $line"
  }
  incr rows
  if {$watts <= 0.0} continue
  dict set table_power [lindex $fields $name_col] $watts
  set table_total [expr {$table_total + $watts}]
}
close $in
if {$rows == 0 || $table_total <= 0.0} {
  fail "$table_file has no instance with power ($rows rows)"
}

# DATABASE AND RESISTANCES
# The sign-off's values: ohm per square for metals, ohm per cut for vias.
# They are set on the technology's layers; no set_layer_rc is made, so the
# solver takes these.
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set resistance {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
  V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2
  M8 0.401 V8 6.3 M9 0.401 V9 6.3
}
dict for {layer_name ohms} $resistance {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "no layer $layer_name in the technology"
  }
  $layer setResistance $ohms
}

set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "no net $net_name"
}

# The feed points' layer must be the net's top layer: the solver attaches the
# sources there.
set top_level 0
set top_layer ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > $top_level} {
      set top_level $level
      set top_layer [[$box getTechLayer] getName]
    }
  }
}
if {$top_layer eq ""} {
  fail "net $net_name has no supply shapes"
}
foreach point $points {
  set layer_name [lindex $point 0]
  if {[$tech findLayer $layer_name] eq "NULL"} {
    fail "feed point layer $layer_name is not in the technology"
  }
  if {$layer_name ne $top_layer} {
    fail "feed point on $layer_name, but the top layer of $net_name is $top_layer"
  }
}

# SUPPLY VOLTAGES
# As the sign-off: every power net at the supply, every ground net at 0 V.
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $supply
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# INSTANCE POWER
# Database names escape brackets; the table's do not.
# A macro with a pin on the net draws its table power plus macro_mw.
set matched 0
set matched_total 0.0
set macro_added 0.0
set sram_insts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set watts 0.0
  if {[dict exists $table_power $name]} {
    set watts [dict get $table_power $name]
    incr matched
    set matched_total [expr {$matched_total + $watts}]
  }
  if {[$master isBlock]} {
    set on_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        set on_net 1
        break
      }
    }
    if {$on_net} {
      lappend sram_insts $name
      if {[dict exists $macro_mw [$master getName]]} {
        set extra [expr {[dict get $macro_mw [$master getName]] / 1000.0}]
        set watts [expr {$watts + $extra}]
        set macro_added [expr {$macro_added + $extra}]
      }
    }
  }
  if {$watts > 0.0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}
if {$matched == 0} {
  fail "no instance of $table_file is in the database"
}
set unmatched [expr {[dict size $table_power] - $matched}]
puts [format "power: %d instances from the table (%.4f W), %d not in the database, macro_mw added %.4f W" \
  $matched $matched_total $unmatched $macro_added]

# SOURCES
# The solver feeds a net at its pins when it has any: each feed point becomes
# a square pin box on its layer, as the sign-off draws them (a vsrc file
# instead moves a point that misses the strap's nodes to the nearest node,
# which read 2.6 mV higher at the northwest corner of VDD). The net has no
# pins of its own; if it had, they would count as feed points too, so that
# is refused. The pins live only in this session: the database is not written.
if {[llength [$net getBTerms]] > 0} {
  fail "net $net_name has pins of its own"
}
set half [expr {round($feed_size_um * $dbu / 2.0)}]
set port [odb::dbBTerm_create $net ir_estimate_source]
set pin [odb::dbBPin_create $port]
foreach point $points {
  lassign $point layer_name x y
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer_name] \
    [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM

# SOLVE
set voltage_file $output_dir/$net_name.voltage.csv
utl::teeStringBegin
analyze_power_grid -net $net_name -voltage_file $voltage_file \
  -error_file $output_dir/$net_name.errors.rpt
set messages [utl::teeStringEnd]
if {![regexp {Worstcase IR drop:\s+([-0-9.e+]+)\s*V} $messages -> solver_drop]} {
  fail "no worst-case drop in the analysis of $net_name"
}
regexp {Total power\s*:\s+([-0-9.e+]+)\s*W} $messages -> solver_power

# PLACES
# The voltage file has one line a connected instance pin:
# Instance,Terminal,Layer,X location,Y location,Voltage
set worst [list -1.0 "" 0 0]
set worst_cell [list -1.0 "" 0 0]
set sram_worst [dict create]
set in [open $voltage_file]
gets $in
while {[gets $in line] >= 0} {
  set fields [split $line ","]
  if {[llength $fields] < 6} continue
  lassign $fields inst_name term layer_name x y volts
  set inst_name [string map {\\ {}} $inst_name]
  if {$net_name eq "VDD"} {
    set drop [expr {$supply - $volts}]
  } else {
    set drop $volts
  }
  if {$drop > [lindex $worst 0]} {
    set worst [list $drop $inst_name $x $y]
  }
  if {$inst_name in $sram_insts} {
    if {![dict exists $sram_worst $inst_name] || $drop > [lindex [dict get $sram_worst $inst_name] 0]} {
      dict set sram_worst $inst_name [list $drop $x $y]
    }
  } elseif {$drop > [lindex $worst_cell 0]} {
    set worst_cell [list $drop $inst_name $x $y]
  }
}
close $in
if {[lindex $worst 0] < 0} {
  fail "no instance pin in $voltage_file"
}

# REPORT
proc mv {volts} {
  return [format %.2f [expr {abs($volts) * 1000.0}]]
}
proc pct {volts supply} {
  return [format %.2f [expr {abs($volts) / $supply * 100.0}]]
}
set worst_drop [expr {max(abs($solver_drop), [lindex $worst 0])}]
set verdict [expr {[pct $worst_drop $supply] <= $limit_pct ? "ok" : "MISS"}]
set lines {}
lappend lines [format "%s: worst drop %s mV, %s%% of %.2f V, bound %s%% %s (solver %s mV, %.4f W, %d feed points)" \
  $net_name [mv $worst_drop] [pct $worst_drop $supply] $supply $limit_pct $verdict \
  [mv $solver_drop] $solver_power [llength $points]]
lappend lines [format "%s: worst pin %s mV at %s (%s, %s)" \
  $net_name [mv [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
lappend lines [format "%s: worst standard cell %s mV, %s%% at %s (%s, %s)" \
  $net_name [mv [lindex $worst_cell 0]] [pct [lindex $worst_cell 0] $supply] \
  [lindex $worst_cell 1] [lindex $worst_cell 2] [lindex $worst_cell 3]]
foreach name [lsort $sram_insts] {
  if {![dict exists $sram_worst $name]} {
    lappend lines "$net_name: SRAM $name: no pin in the voltage file"
    continue
  }
  lassign [dict get $sram_worst $name] drop x y
  lappend lines [format "%s: SRAM %s %s mV, %s%% at (%s, %s)" $net_name $name [mv $drop] [pct $drop $supply] $x $y]
}
set out [open $output_dir/$net_name.ir.rpt w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
if {$verdict ne "ok"} {
  puts "IR ESTIMATE MISS"
  exit 1
}
puts "IR ESTIMATE PASS"
