# Bump map: writes the supply feed points for sign-off from the floorplan's
# M9 straps, and the derivation to the stage's bumps.rpt.
read_db $::env(STAGE_DIR)/okabena_flr.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# POWER ESTIMATE
# Macro powers are the limits' figures. Logic power has no measurement
# before the workload runs: it is taken as 1.0 uW per standard cell at
# 1 GHz, an estimate.
set macro_mw [dict create]
set limits [open $::env(LIMITS)]
foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set macro_mw $master $value
    }
}
close $limits

set logic_uw_per_cell 1.0
set core_mw 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "flr_pll"} {
        continue
    }
    if {[dict exists $macro_mw $master]} {
        set core_mw [expr {$core_mw + [dict get $macro_mw $master]}]
    } elseif {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
set macros_mw $core_mw
set logic_mw [expr {$cells * $logic_uw_per_cell / 1000.0}]
set core_mw [expr {$core_mw + $logic_mw}]
set density_w_mm2 [expr {1000.0 * $core_mw / ($die_width * $die_height)}]

# PITCH
# Reference (ASAP7, M9 straps, feed points on the straps under a 16 um pad):
# 1.3% drop at 1.6 W/mm2 with each rail's bumps 50 um apart. Drop scales
# with power density and with the square of the pitch; 0.2% of local drop
# in the block comes on top. The widest pitch that keeps the estimate at
# 2.0% or less is taken, which leaves 1 point of the 3% limit for the
# logic power estimate.
set pitch 0
# Trial copy of flow/bumps.tcl: BUMP_PITCH, if set, is taken whatever the
# estimate says (on a routed database the estimate counts filler and tap
# cells as logic, so it no longer reproduces the floorplan's pick)
set candidates {60 55 50 45 40 35 30 25}
set forced [expr {[info exists ::env(BUMP_PITCH)] && $::env(BUMP_PITCH) ne ""}]
if {$forced} {
    set candidates $::env(BUMP_PITCH)
}
foreach candidate $candidates {
    set drop [expr {1.3 * $density_w_mm2 / 1.6 * pow($candidate / 50.0, 2) + 0.2}]
    if {$drop <= 2.0 || $forced} {
        set pitch $candidate
        set estimate $drop
        break
    }
}
if {$pitch == 0} {
    error "no bump pitch keeps the estimated drop at 2%"
}

# BUMP POSITIONS
# VDD and VSS each on a square grid of the pitch, VSS offset by half a
# pitch in x and y. A 16 um pad lies fully on the die and off the PLL
# keep-out (50 x 50 um at the southwest corner), where the core grid is cut out.
set pad 16.0
set keepout 50.0
set pll [$block findInst u_pll]
set bumps {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
    set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
    set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2.0 - $pitch / 4.0 + $offset}]
    set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0 - $pitch / 4.0 + $offset}]
    for {set i -1} {$i <= $columns} {incr i} {
        for {set j -1} {$j <= $rows} {incr j} {
            set x [expr {$x0 + $i * $pitch}]
            set y [expr {$y0 + $j * $pitch}]
            if {$x < $pad / 2 || $y < $pad / 2 || $x > $die_width - $pad / 2 || $y > $die_height - $pad / 2} {
                continue
            }
            if {$x - $pad / 2 < $keepout && $y - $pad / 2 < $keepout} {
                continue
            }
            lappend bumps [list $net $x $y]
        }
    }
}

# VDDA and VSSA: two pads side by side over the PLL
set pll_box [$pll getBBox]
set pll_x0 [expr {[$pll_box xMin] / double($dbu)}]
set pll_y0 [expr {[$pll_box yMin] / double($dbu)}]
set pll_size [expr {([$pll_box xMax] - [$pll_box xMin]) / double($dbu)}]
lappend bumps [list VDDA [expr {$pll_x0 + $pll_size / 4.0}] [expr {$pll_y0 + $pll_size / 2.0}]]
lappend bumps [list VSSA [expr {$pll_x0 + 3.0 * $pll_size / 4.0}] [expr {$pll_y0 + $pll_size / 2.0}]]

# FEED POINTS
# Under each pad, three points (pad centre and 6 um either side) on every
# M9 strap of the pad's net.
set m9 [[ord::get_db_tech] findLayer M9]
set points [dict create VDD {} VSS {} VDDA {} VSSA {}]
set bump_count [dict create VDD 0 VSS 0 VDDA 0 VSSA 0]
foreach bump $bumps {
    lassign $bump net_name x y
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set found 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set strap_y0 [expr {[$box yMin] / double($dbu)}]
            set strap_y1 [expr {[$box yMax] / double($dbu)}]
            if {abs($strap_x - $x) > $pad / 2} {
                continue
            }
            foreach dy {-6.0 0.0 6.0} {
                set point_y [expr {$y + $dy}]
                if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
                    dict lappend points $net_name [list $strap_x $point_y]
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        error "bump $net_name at $x $y has no M9 strap of its net under it"
    }
    dict incr bump_count $net_name
}

# WRITE
set output [open $::env(POWER_TOML) w]
puts $output "# Generated by flow/bumps.tcl from the floorplan database: bump feed points on M9 (um)."
puts $output "\[power\]"
foreach net_name {VDD VSS VDDA VSSA} {
    puts $output "sources.$net_name = \["
    set rows {}
    foreach point [dict get $points $net_name] {
        lassign $point x y
        lappend rows [format {  ["M9", %.3f, %.3f]} $x $y]
    }
    puts $output "[join $rows ",\n"],"
    puts $output "\]"
}
close $output

set report [open $::env(STAGE_DIR)/bumps.rpt w]
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "macro_power_mw [format %.1f $macros_mw]"
puts $report "logic_power_estimate_mw [format %.1f $logic_mw] ($cells cells at $logic_uw_per_cell uW)"
puts $report "power_density_w_mm2 [format %.2f $density_w_mm2]"
puts $report "bump_pitch_um $pitch"
puts $report "estimated_ir_drop_pct [format %.2f $estimate]"
foreach net_name {VDD VSS VDDA VSSA} {
    puts $report "bumps_$net_name [dict get $bump_count $net_name] points [llength [dict get $points $net_name]]"
}
close $report
