# ----------------------------------------------------------------------------
# flat_timing.tcl: port slacks of the routed block at SS
# ----------------------------------------------------------------------------

source flow/views_common.tcl
source tests/views/port_slack.tcl

read_libraries SS
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF_IN)

# Read before the clocks are propagated, so that the port budgets count from
# the clock edge at the clock ports, as they must on the black box, and not
# from the mean clock arrival at the registers.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

write_port_slacks $::env(FLAT_SLACKS)
utl::info FLW 140 "port slacks written to $::env(FLAT_SLACKS)"
