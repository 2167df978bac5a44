# Sourced by floorplan.tcl after the macros and pins are placed.

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect

# M8 and M9 have no resistance in the kit; the psm analysis stops without it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# VDD AND VSS
# The core grid is cut out over the PLL and its keep-out by obstructions on
# every layer that live only while the core grid is built.
set cutout {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend cutout [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        0 0 [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains {CORE}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only horizontal signal layer over the SRAMs: its straps are
# kept to one pair each 10.8 um (the grids sram_tag and sram_hrt below add
# M6 straps over their macros only)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals: the deck's widest straps (2.0 um) at its
# spacing for wide wires (1.0 um). The tag table's and the host-request
# table's SRAMs draw their current down through them (runs/ir_grid_trials.rst)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars: M5 straps across each macro reach them
define_pdn_grid -name sram -macro -voltage_domains {CORE} \
    -cells {fakeram_256x128} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The tag table's register files (32 W/mm2) and the host-request table's
# RAMs (43 W/mm2): M5 straps of 0.216 um, whose V4 and V5 are bars of 8
# cuts, and M6 straps of their own over each macro, joined to the core's M7.
# The RAMs sit under one M7 VDD strap and are 6 um tall, so their M6 straps
# are denser; they also join the RAMs' M5 VDD straps, which
# flow/supply_patch.tcl used to extend to the core's M6.
define_pdn_grid -name sram_tag -macro -voltage_domains {CORE} \
    -cells {fakeregfile_64x64} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_tag -layer M5 -width 0.216 -spacing 0.504 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram_tag -layer M6 -width 0.288 -spacing 1.212 -pitch 3.0 -offset 0.6
add_pdn_connect -grid sram_tag -layers {M4 M5}
add_pdn_connect -grid sram_tag -layers {M5 M6}
add_pdn_connect -grid sram_tag -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram_hrt -macro -voltage_domains {CORE} \
    -cells {fakeram7_64x28} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_hrt -layer M5 -width 0.216 -spacing 0.504 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram_hrt -layer M6 -width 0.288 -spacing 0.462 -pitch 1.5 -offset 0.3
add_pdn_connect -grid sram_hrt -layers {M4 M5}
add_pdn_connect -grid sram_hrt -layers {M5 M6}
add_pdn_connect -grid sram_hrt -layers {M6 M7} -cut_pitch 0.078

pdngen -dont_add_pins
foreach obstruction $cutout {
    odb::dbObstruction_destroy $obstruction
}

# VDDA AND VSSA
# Own straps over the PLL only, from its M6 pins up to M9 under the two bumps
pdngen -reset
set_voltage_domain -name CORE -power VDDA -ground VSSA
define_pdn_grid -name pll -macro -instances {u_pll} -voltage_domains {CORE} \
    -grid_over_boundary
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 3.0
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
pdngen -dont_add_pins
