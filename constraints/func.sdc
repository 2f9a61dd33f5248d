# ----------------------------------------------------------------------------
# func.sdc: functional mode, clk_core at 850 MHz
# ----------------------------------------------------------------------------

set core_period   1176.5
set reg_period   10000.0
set north_input    530.0
set north_output   470.0
set south_input    640.0
set south_output   590.0
set reg_input     4000.0
set reg_output    4000.0
set scan_share       0.4

# Scan shift and the test bypasses are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/levuka_tue.sdc
source constraints/scan.sdc
