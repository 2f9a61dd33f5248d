# ----------------------------------------------------------------------------
# clock_slew.tcl: clock nets split until every pin meets the slew target
# ----------------------------------------------------------------------------

# The tree builder stops its H-tree with up to 15 cluster buffers on one
# driver, and in the end groups those wires run far enough to give about
# 110 ps at the cluster buffers. Such a net is cut in two by location, the
# second half driven by a copy of its driver placed beside it, so the level
# count and the balance stay as built and the parent net grows by one pin
# only. A net with one far load gets a repeater halfway instead.

proc clock_net_slews {block} {
    set slews {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set pin [sta::find_pin [$term getName]]
            if {$pin eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        lappend slews [list $net $worst]
    }
    return $slews
}

proc split_clock_nets {limit passes} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set over {}
        foreach entry [clock_net_slews $block] {
            if {[lindex $entry 1] > $limit} {
                lappend over [lindex $entry 0]
            }
        }
        utl::info FLW 90 "clock slew pass $pass: [llength $over] nets over $limit ps"
        if {![llength $over]} break

        foreach net $over {
            set source [[$net getFirstOutput] getInst]
            set master [$source getMaster]
            set loads {}
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} {
                    lappend loads $term
                }
            }
            if {![string match BUF* [$master getName]]} {
                if {[llength $loads] > 1} {
                    utl::warn FLW 91 "[$net getName] is driven by [$source getName] and left as built"
                    continue
                }
                set master [$db findMaster BUFx12_ASAP7_75t_L]
            }
            set name "clkslew_${pass}_$added"
            set buffer [odb::dbInst_create $block $master $name]
            set below  [odb::dbNet_create $block ${name}_net]
            $below setSigType CLOCK
            [$buffer findITerm Y] connect $below

            if {[llength $loads] == 1} {
                # Repeater halfway along the one wire
                lassign [$source getLocation] sx sy
                lassign [[[lindex $loads 0] getInst] getLocation] lx ly
                [$buffer findITerm A] connect $net
                [lindex $loads 0] disconnect
                [lindex $loads 0] connect $below
                $buffer setLocation [expr {($sx + $lx) / 2}] [expr {($sy + $ly) / 2}]
            } else {
                # Loads cut along the longer side of their bounding box
                set xs {}
                set ys {}
                foreach term $loads {
                    lassign [[$term getInst] getLocation] lx ly
                    lappend xs $lx
                    lappend ys $ly
                }
                set xs [lsort -integer $xs]
                set ys [lsort -integer $ys]
                set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
                set keyed {}
                foreach term $loads {
                    lappend keyed [list $term [lindex [[$term getInst] getLocation] $axis]]
                }
                set keyed [lsort -integer -index 1 $keyed]
                set half  [expr {[llength $keyed] / 2}]
                set moved {}
                foreach entry [lrange $keyed $half end] {
                    lappend moved [lindex $entry 0]
                }
                [$buffer findITerm A] connect [[$source findITerm A] getNet]
                foreach term $moved {
                    $term disconnect
                    $term connect $below
                }
                $buffer setLocation {*}[$source getLocation]
            }
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return $added
}
