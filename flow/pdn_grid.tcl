# ----------------------------------------------------------------------------
# pdn_grid.tcl: supply grid definition, M1 rails to M9 pins
# ----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Default via arrays from V6 up break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_m7_m8_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_m8_m9_pitch

# ============================================================================
# SRAM grid
# ============================================================================

# M5 straps cross the SRAMs' M4 supply pins and meet the core grid's M6
# straps, which run over the SRAMs.
foreach {grid masters pitch} [list row $row_srams $sram_m5_pitch tag $tag_srams $tag_m5_pitch] {
    define_pdn_grid -macro -name $grid -cells $masters -voltage_domains CORE \
        -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
    add_pdn_stripe  -grid $grid -layer M5 -width $sram_m5_width -spacing $m5_spacing \
        -pitch $pitch -offset 1.0 -extend_to_boundary
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
