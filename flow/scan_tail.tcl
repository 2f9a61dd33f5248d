# ----------------------------------------------------------------------------
# scan_tail.tcl: each scan chain made to end on a reset register
# ----------------------------------------------------------------------------

# In functional operation scan_out shows the last register of its chain, and
# a data register without reset leaves it unknown after reset. The nearest
# reset register before the end moves to the end: its predecessor's link goes
# on to its successor, the old last register's link comes to it, and its own
# link goes to the port. Hold buffers stay on their links.
#
# Reads $reports/scan_chains.txt, writes $reports/scan_chains_final.txt.

set block [ord::get_db_block]

set chains [dict create]
set listing [open $reports/scan_chains.txt r]
while {[gets $listing line] >= 0} {
    # Names keep their escapes, so the line is not read as a list.
    regexp {^(\S+) (\S+) (.+)$} $line -> chain position name
    dict lappend chains $chain $name
}
close $listing

# Port names keep the netlist's escapes, so they are matched without them.
set ports [dict create]
foreach term [$block getBTerms] {
    dict set ports [string map {\\ ""} [$term getName]] $term
}

# The input pin that a chain's last link reaches: the port's buffer, or the
# port itself
proc port_sink {term} {
    set net [$term getNet]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            return [$driver findITerm A]
        }
    }
    return $term
}

set moved 0
set final [open $reports/scan_chains_final.txt w]
dict for {chain names} $chains {
    set count [llength $names]
    set last  [lindex $names end]
    set pick  -1
    if {![string match {*$_SDFF*} $last]} {
        for {set index [expr {$count - 2}]} {$index > 0} {incr index -1} {
            if {[string match {*$_SDFF*} [lindex $names $index]]} {
                set pick $index
                break
            }
        }
        if {$pick < 0} {
            utl::error FLW 110 "chain $chain holds no reset register to end on"
        }
    }

    if {$pick >= 0} {
        set register [$block findInst [lindex $names $pick]]
        set next     [$block findInst [lindex $names [expr {$pick + 1}]]]
        set sink     [port_sink [dict get $ports "scan_out\[$chain\]"]]
        if {$register eq "NULL" || $next eq "NULL"} {
            utl::error FLW 111 "chain $chain: [lindex $names $pick] or its successor is not in the database"
        }
        set from_previous [[$register findITerm SI] getNet]
        set from_register [[$next findITerm SI] getNet]
        set from_last     [$sink getNet]

        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $from_previous
        [$register findITerm SI] disconnect
        [$register findITerm SI] connect $from_last
        $sink disconnect
        $sink connect $from_register
        set names [concat [lreplace $names $pick $pick] [list [lindex $names $pick]]]
        incr moved
    }

    set position 0
    foreach name $names {
        puts $final "$chain $position $name"
        incr position
    }
}
close $final
utl::info FLW 112 "$moved chains now end on a reset register"
