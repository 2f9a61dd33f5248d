# ----------------------------------------------------------------------------
# shift.sdc: scan shift mode, both clocks at 100 MHz
# ----------------------------------------------------------------------------

set core_period  10000.0
set reg_period   10000.0
set north_input   4000.0
set north_output  4000.0
set south_input   4000.0
set south_output  4000.0
set reg_input     4000.0
set reg_output    4000.0
set scan_share       0.4

# Every register shifts, with its clock gate open and its reset taken from
# the pin, so the chains alone are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The reset pins are held high while the chains shift. With test_mode at 1
# they would reach every reset register directly, outside the reason of the
# reset exceptions, which then match only in func mode.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

source constraints/levuka_tue.sdc
source constraints/scan.sdc
