# TRIAL GRID "t3": t2 without its M8 and M9 change, to see whether the SRAM
# grids alone reach 2.5%:
# - M8 and M9 1.6 um at 8.0 um (as the base); feed points as committed
# - register files: M5 0.216 um, M6 0.288 um at 3.0 um (as t1, t2)
# - host-request RAMs: M5 0.216 um, M6 0.288 um at 1.5 um (as t2)
# - no supply patch
# Sourced by rebuild.tcl with block, tech, dbu, keepout_x1 and keepout_y1 set.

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
# kept to one pair each 10.8 um
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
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

# The register files draw 32 W/mm2: wider M5 straps, and M6 straps of their
# own joined to the core's M7
define_pdn_grid -name sram_tag -macro -voltage_domains {CORE} \
    -cells {fakeregfile_64x64} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_tag -layer M5 -width 0.216 -spacing 0.504 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram_tag -layer M6 -width 0.288 -spacing 1.212 -pitch 3.0 -offset 0.6
add_pdn_connect -grid sram_tag -layers {M4 M5}
add_pdn_connect -grid sram_tag -layers {M5 M6}
add_pdn_connect -grid sram_tag -layers {M6 M7} -cut_pitch 0.078

# The host-request RAMs draw 43 W/mm2 and sit under one M7 VDD strap: M6
# straps at 1.5 um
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

