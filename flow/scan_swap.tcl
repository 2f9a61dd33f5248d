# ----------------------------------------------------------------------------
# scan_swap.tcl: DFFHQN flops to SDFH scan flops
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
