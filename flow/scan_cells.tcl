# ----------------------------------------------------------------------------
# scan_cells.tcl: the registers of the scan chains and their scan inputs
# ----------------------------------------------------------------------------

# A scan register is a kit scan flop (SDFH), or a flop with an asynchronous
# clear or set (DFFASRHQN), which the kit has in no scan form, behind the
# scan multiplexer that flow/scan_swap.tcl puts in front of its D pin.
proc scan_register {inst} {
    return [regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]
}

# The pin that a chain link drives: SI of a scan flop, or the chain input of
# the multiplexer in front of a flop with an asynchronous clear or set
proc scan_input {inst} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [$inst findITerm SI]
    }
    set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL"} {
        utl::error FLW 84 "[$inst getName] has no scan multiplexer"
    }
    return [$mux findITerm A2]
}
