# ----------------------------------------------------------------------------
# levuka_tue.sdc: clocks and interfaces shared by both modes
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]
set_clock_uncertainty -setup 35.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry twice the derate.
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x21} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]

# ============================================================================
# clk_core: north edge, table-memory write ports and bubble notices
# ============================================================================

set north_in  [get_ports tm_bubble*]
set north_out [get_ports tm_wr_*]
set_input_delay  {*}$core -max $north_input  $north_in
set_input_delay  {*}$core -min 0.0           $north_in
set_output_delay {*}$core -max $north_output $north_out
set_output_delay {*}$core -min 0.0           $north_out

# ============================================================================
# clk_core: south edge, ingest and completion
# ============================================================================

set south_in  [get_ports {in_valid in_data* cpl_ready}]
set south_out [get_ports {in_ready cpl_valid cpl_data*}]
set_input_delay  {*}$core -max $south_input  $south_in
set_input_delay  {*}$core -min 0.0           $south_in
set_output_delay {*}$core -max $south_output $south_out
set_output_delay {*}$core -min 0.0           $south_out

# ============================================================================
# clk_reg: west edge, register port
# ============================================================================

set reg_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg -max $reg_input  $reg_in
set_input_delay  {*}$reg -min 0.0         $reg_in
set_output_delay {*}$reg -max $reg_output $reg_out
set_output_delay {*}$reg -min 0.0         $reg_out

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The register request, its acknowledge and the data held stable beside them
# cross between unrelated clocks through two-flop synchronizers. Each crossing
# must settle within one clk_core period, and hold has no meaning across it.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The resets arrive at any time and are sampled by their synchronizers, so
# they get a settling bound in place of a budget, and no hold check.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 1176.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
