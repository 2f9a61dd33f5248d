# ----------------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M8 pairs sit in the gaps between M6 pairs, so that their via stacks from
# M5 cross no M6 strap, and in the phase that centres a pair on the shortest
# SRAM (the 64x21), so that every SRAM is crossed by both supplies.
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set lowest {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$lowest eq "" || [$box getDY] < [$lowest getDY]} {
        set lowest $box
    }
}
set centre  [expr {([$lowest yMin] + [$lowest yMax]) / 2.0 / $dbu - [$core yMin] / double($dbu)}]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m8_pair [expr {2 * $m8_width + $m8_spacing}]

# Offsets give the centre of a pair's first strap.
set m6_top  [expr {$m6_offset - $m6_width / 2 + $m6_pair}]
set m8_base [expr {$m6_top + ($m6_pitch - $m6_pair - $m8_pair) / 2}]
set miss    $m8_pitch
for {set phase 0} {$phase < round($m8_pitch / $m6_pitch)} {incr phase} {
    set bottom [expr {$m8_base + $phase * $m6_pitch}]
    set off    [expr {abs(fmod($centre - $bottom - $m8_pair / 2, $m8_pitch))}]
    set off    [expr {min($off, $m8_pitch - $off)}]
    if {$off < $miss} {
        set miss      $off
        set m8_offset [expr {$bottom + $m8_width / 2}]
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layers

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# M6 and M8 both run east to west, so the M8 straps meet the M5 straps by
# via stacks. Default via arrays from M6 up break the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $via_m5_m8_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_m8_m9_pitch

# ============================================================================
# SRAM grid
# ============================================================================

# M5 straps cross the SRAMs' M4 supply pins and rise to M8. The core grid
# stops at each SRAM's halo, so no M6 strap runs over a wall and M6 stays
# free for the distribution bus.
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe  -grid sram -layer M5 -width $sram_m5_width -spacing $m5_spacing \
    -pitch $sram_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $via_m5_m8_pitch

pdngen

# ============================================================================
# Checks
# ============================================================================

check_supply_pins
check_grid -floorplanning

write_db $out/2_pdn.odb
