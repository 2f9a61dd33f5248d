# ----------------------------------------------------------------------------
# bypass_scan_mux.tcl: damaged copy with a scan multiplexer bypassed
# ----------------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set bypassed 0
foreach flop [$block getInsts] {
    if {![string match DFFASRHQN* [[$flop getMaster] getName]]} continue
    set mux [$block findInst "[$flop getName]_scan_mux"]
    if {$mux eq "NULL"} continue
    set data [[$mux findITerm B2] getNet]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $data
    odb::dbInst_destroy $mux
    puts "bypassed [$flop getName]"
    incr bypassed
}
if {$bypassed == 0} {
    error "no flop with a scan multiplexer to bypass"
}

write_db $::env(DAMAGED_DB)
