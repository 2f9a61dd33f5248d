# ----------------------------------------------------------------------------
# scan.sdc: scan and test ports in both modes
# ----------------------------------------------------------------------------

# Chains 0 to 14 hold clk_core registers, chain 15 the clk_reg registers.
set reg_chain     15
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in   [get_ports "scan_in\[$reg_chain\]"]
set reg_scan_out  [get_ports "scan_out\[$reg_chain\]"]
set core_scan     [expr {$scan_share * $core_period}]
set reg_scan      [expr {$scan_share * $reg_period}]

# ============================================================================
# clk_core chains
# ============================================================================

set_input_delay  {*}$core -max $core_scan $core_scan_in
set_input_delay  {*}$core -min 0.0        $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min 0.0        $core_scan_out

# ============================================================================
# clk_reg chain
# ============================================================================

set_input_delay  {*}$reg -max $reg_scan $reg_scan_in
set_input_delay  {*}$reg -min 0.0       $reg_scan_in
set_output_delay {*}$reg -max $reg_scan $reg_scan_out
set_output_delay {*}$reg -min 0.0       $reg_scan_out

# ============================================================================
# Scan enable and test mode
# ============================================================================

# Both reach registers of both clocks, and clk_core, the faster, bounds them.
set test_in [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max $core_scan $test_in
set_input_delay  {*}$core -min 0.0        $test_in
