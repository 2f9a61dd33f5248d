# ----------------------------------------------------------------------------
# scan_swap.tcl: DFFHQN flops to SDFH scan flops, scan multiplexers for the rest
# ----------------------------------------------------------------------------

# SDFH has the D, CLK and QN of DFFHQN and adds SE and SI, which odb will not
# swap in place, so each flop is built again under its own name. SE joins
# scan_en now, and SI waits for the chains to be stitched after placement.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped     0

foreach flop [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_L$} [[$flop getMaster] getName] -> drive]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
        utl::error FLW 20 "[$flop getName] has no scan twin"
    }
    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 21 "$swapped flops swapped to scan flops"

# A flop with an asynchronous clear or set (the kit's DFFASRHQN) has no scan
# twin in the kit, so it gets a scan multiplexer of its own in front of D:
# an AO22 that takes the chain with scan_en and the functional D with its
# inverse. Its clear and set come from reset pins, which are held off in
# shift as for every other register, so it shifts like a scan flop. The
# multiplexer's chain input (A2) waits for the stitch as SI does.
set scan_enable_n NULL
set muxed 0
foreach flop [$block getInsts] {
    if {![string match DFFASRHQN* [[$flop getMaster] getName]]} continue
    if {$scan_enable_n eq "NULL"} {
        set scan_enable_n [odb::dbNet_create $block scan_en_n]
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] scan_en_inverter]
        [$inverter findITerm A] connect $scan_enable
        [$inverter findITerm Y] connect $scan_enable_n
    }
    set name [$flop getName]
    set d    [$flop findITerm D]
    set data [$d getNet]
    if {$data eq "NULL"} {
        utl::error FLW 22 "$name has no D net"
    }
    set mux    [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${name}_scan_mux]
    set muxed_d [odb::dbNet_create $block ${name}_scan_d]
    $d disconnect
    $d connect $muxed_d
    [$mux findITerm Y]  connect $muxed_d
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $scan_enable_n
    [$mux findITerm B2] connect $data
    incr muxed
}

utl::info FLW 23 "$muxed flops with an asynchronous clear given a scan multiplexer"
