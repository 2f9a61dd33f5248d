# ----------------------------------------------------------------------------
# write_netlist.tcl: netlist of a database without physical-only cells
# ----------------------------------------------------------------------------

read_db $::env(GATE_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(GATE_NETLIST)
