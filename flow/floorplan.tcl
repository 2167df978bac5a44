source $::env(FLOW_DIR)/kit.tcl
read_kit_lefs
read_kit_libs
read_verilog $::env(NETLIST)
link_design okabena_flr

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
    error "no instance u_pll in the netlist"
}

# OUTLINE
# Fixed: the outline of the frozen RTL by the 52% rule (core area = standard
# cells plus macros over 0.52, height 1.5 x width), core 192.564 x 288.900 um,
# die 196.884 x 293.220 um = 57,731 um2 (locked goal die_area_um2 <= 57,731).
# Each run reports its own utilization in this outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.270
set core_width 192.564
set core_height 288.900
set core_area [expr {$core_width * $core_height}]

# The margin holds the pins; 2.16 um is 40 sites and 8 rows
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

set outline_report [open $::env(STAGE_DIR)/outline.rpt w]
puts $outline_report "standard_cell_area_um2 [format %.1f $cell_area]"
puts $outline_report "macro_area_um2 [format %.1f $macro_area]"
puts $outline_report "core_area_um2 [format %.1f $core_area]"
puts $outline_report "core_um [format %.3f $core_width] x [format %.3f $core_height]"
puts $outline_report "die_um [format %.3f $die_width] x [format %.3f $die_height]"
puts $outline_report "floorplan_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $outline_report

# PLL
# At the die's southwest corner, so it overlaps the core corner by the margin.
# Its rows are cut below with the keep-out.
$pll setOrient R0
$pll setLocation 0 0
$pll setPlacementStatus FIRM

set keepout 10.0
set pll_box [$pll getBBox]
set pll_x1 [expr {[$pll_box xMax] / double($dbu)}]
set pll_y1 [expr {[$pll_box yMax] / double($dbu)}]
set keepout_x1 [expr {$pll_x1 + $keepout}]
set keepout_y1 [expr {$pll_y1 + $keepout}]
create_blockage -region [list 0 0 $keepout_x1 $keepout_y1]

# MACROS
proc find_macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc right_edge {inst} {
    return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc bottom_edge {inst} {
    return [expr {[[$inst getBBox] yMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc top_edge {inst} {
    return [expr {[[$inst getBBox] yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc width_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc height_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set payload [find_macros_of fakeram_256x128]
set tags [find_macros_of fakeregfile_64x64]
set hosts [find_macros_of fakeram7_64x28]
if {[llength $payload] != 8 || [llength $tags] != 8 || [llength $hosts] != 2} {
    error "expected 8 + 8 + 2 SRAMs, found [llength $payload] + [llength $tags] + [llength $hosts]"
}

# Rows beside a macro are cut 2 um away. A gap between a macro and the core
# edge or another macro is 0 or at least 14 um of rows, so that every row
# gets its taps.
set row_halo 2.0
set west_gap 18.0       ;# core edge to tag stacks
set west_channel 20.0   ;# tag stacks to payload column 1
set middle_channel 20.0 ;# payload column 2 to column 3
# Horizontal channel halfway down the payload columns and the tag stacks.
# Run r4: the macros block M1 to M4, so a net with pins on both sides of a
# column crossed it on M6 or went round its south end; 544 of the 548 nets of
# 20 um or more that routed over twice their placement estimate did so, and
# the worst setup path at SS had two of them (150.6 um half-perimeter routed
# 344.1 um, 45.9 um routed 263.7 um; runs/correlation_r4.rst). The channel
# gives M2 and M4 a way across at mid-height: 10.8 um (40 rows, 6.8 um of
# them placeable inside the 2 um row halos).
set cross_channel 10.8

# place_macro snaps each macro so that its pins sit on tracks, which moves
# it by up to half a track. Neighbours are placed from the snapped edges of
# the macro before, one track apart, so that they never overlap.
set snap_room 0.054

# Tag table: two stacks of four, back to back (pins west and east), top
# flush with the core's north edge.
set tag_width [width_of fakeregfile_64x64]
set tag_height [height_of fakeregfile_64x64]
set x [expr {$core_x0 + $west_gap}]
for {set stack 0} {$stack < 2} {incr stack} {
    set y [expr {$core_y1 - $tag_height - $snap_room}]
    for {set level 3} {$level >= 0} {incr level -1} {
        set inst [lindex $tags [expr {4 * $stack + $level}]]
        place_at $inst $x $y [expr {$stack == 0 ? "R0" : "MY"}]
        set y [expr {[bottom_edge $inst] - $tag_height - $snap_room}]
        if {$level == 2} {
            set y [expr {$y - $cross_channel}]
        }
    }
    set x [expr {[right_edge $inst] + $snap_room}]
}
set tag_x1 [right_edge [lindex $tags 7]]

# Payload array: group 0 in the lower row, group 1 in the upper row; in a
# row, columns R0 MY | middle channel | R0 MY, so that pins face the west,
# middle and east channels. Top flush with the core's north edge.
set payload_width [width_of fakeram_256x128]
set payload_height [height_of fakeram_256x128]
set x [expr {$tag_x1 + $west_channel}]
set array_x0 $x
for {set column 0} {$column < 4} {incr column} {
    set y [expr {$core_y1 - $payload_height - $snap_room}]
    for {set group 1} {$group >= 0} {incr group -1} {
        set inst [lindex $payload [expr {4 * $group + $column}]]
        place_at $inst $x $y [expr {$column % 2 == 0 ? "R0" : "MY"}]
        set y [expr {[bottom_edge $inst] - $payload_height - $snap_room - $cross_channel}]
    }
    set x [expr {[right_edge $inst] + $snap_room}]
    if {$column == 1} {
        set x [expr {$x + $middle_channel}]
    }
}
set array_x1 [right_edge [lindex $payload 7]]
set array_y0 [bottom_edge [lindex $payload 0]]

# Host request table: stacked in the south band west of centre, pins west
set host_width [width_of fakeram7_64x28]
set host_height [height_of fakeram7_64x28]
set x [expr {max(($core_x0 + $core_x1) / 2.0 - $host_width - 20.0, $keepout_x1 + 16.0)}]
# (where it stood before the cross channel moved the array's south edge)
set y [expr {max($core_y0 + ($array_y0 + $cross_channel - $core_y0) / 2.0 - $host_height, $core_y0 + 16.0)}]
foreach inst $hosts {
    place_at $inst $x $y R0
    set y [expr {[top_edge $inst] + $snap_room}]
}

# Snapping to tracks can close up the back-to-back pairs: check overlaps
set macros [concat $payload $tags $hosts [list $pll]]
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            error "macros [$a getName] and [$b getName] overlap"
        }
    }
}

# ROWS
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 14

# Rows inside the PLL keep-out are cut back to its east or north edge
set keepout_x1_dbu [expr {round($keepout_x1 * $dbu)}]
set keepout_y1_dbu [expr {round($keepout_y1 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1_dbu || [$box xMin] >= $keepout_x1_dbu} {
        continue
    }
    set row_site [$row getSite]
    set row_site_width [$row_site getWidth]
    set first_site [expr {($keepout_x1_dbu - [$box xMin] + $row_site_width - 1) / $row_site_width}]
    set sites [expr {[$row getSiteCount] - $first_site}]
    set name [$row getName]
    set orient [$row getOrient]
    set x [expr {[$box xMin] + $first_site * $row_site_width}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites * $row_site_width >= 14 * $dbu} {
        odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $row_site_width
    }
}

# CORE CLOCK MUX
# The cells between u_pll/CLKOUT and the first net that fans out widely are
# the core clock mux; they sit just northeast of the keep-out.
set clock_net [[$pll findITerm CLKOUT] getNet]
if {$clock_net eq "NULL"} {
    error "u_pll/CLKOUT drives no net"
}
set mux_cells {}
set net $clock_net
while {[llength [$net getITerms]] <= 4} {
    set next ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $pll || [$iterm isOutputSignal] || [lsearch $mux_cells $inst] >= 0} {
            continue
        }
        set next $inst
        break
    }
    if {$next eq ""} {
        break
    }
    lappend mux_cells $next
    set net ""
    foreach iterm [$next getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "" || $net eq "NULL"} {
        break
    }
}
if {[llength $mux_cells] == 0} {
    error "no clock mux found on the fanout of u_pll/CLKOUT"
}
set mux_x [expr {$keepout_x1 + 1.08}]
set mux_y [expr {$keepout_y1 + 0.54}]
foreach inst $mux_cells {
    set x_dbu [expr {round($mux_x * $dbu / 54.0) * 54}]
    set y_dbu [expr {round($mux_y * $dbu / 270.0) * 270}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y_dbu} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    puts "clock mux cell [$inst getName] ([[$inst getMaster] getName]) at $mux_x $mux_y"
    set mux_x [expr {$mux_x + [[$inst getMaster] getWidth] / double($dbu) + 0.216}]
}

# PINS AND POWER
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl

# Signal routing over the PLL is blocked on every signal layer. Supply
# straps of VDDA and VSSA may pass; the blockages come after the grid, which
# pdngen would otherwise keep out of them too.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set obstruction [odb::dbObstruction_create $block $layer \
        0 0 [$pll_box xMax] [$pll_box yMax]]
    $obstruction setExceptPGNetsObstruction
}

write_db $::env(STAGE_DIR)/okabena_flr.odb
report_design_area
