# ----------------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source flow/pdn_grid.tcl

# ============================================================================
# Checks
# ============================================================================

check_supply_pins
check_grid -floorplanning

write_db $out/2_pdn.odb
