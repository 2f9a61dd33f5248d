# ----------------------------------------------------------------------------
# lp/scan_stitch.tcl: scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

# flow/scan_stitch.tcl for the low-power level, which flow/lp/stage.tcl
# sources in its place. The level has a clock gate for each SRAM, register
# page and FIFO entry inside the bank groups' and the hub's branches, over a
# hundred in all, so a branch here is the clock net below a bank group's gate
# or the free clk_core, with every gate below it counted in. Inside a stripe
# the registers of each clock net are kept together, so a chain crosses
# gates only a few times inside its branch, where the shift paths get hold
# repair like any other.

# Sixteen chains: 0 to 14 hold the clk_core registers and 15 the clk_reg
# registers, so that no chain crosses a clock. A chain also stays on one
# clock-gate branch (a group's gated clock, or the free clk_core), because
# the branches reach their registers up to 250 ps apart and every link
# across them needed hold buffers. The 15 clk_core chains are shared out so
# that the longest is shortest; a branch with several chains is cut into
# horizontal stripes of equal count. Each chain runs east along the lower
# half of its stripe and back west along the upper half, so that it starts
# and ends near its west-edge pins. SDFH has only QN, so every link inverts. A synchronizer's first
# stage is always followed by its own second stage, so no chain ends on a
# first stage and the first stage drives no other register.
#
# Writes $reports/scan_chains.txt: one line per register, "chain position
# instance", in shift order from scan_in.

source flow/scan_cells.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set reg_chain   15

# The clock port that reaches a register's clock pin, through clock gates
proc clock_root {net} {
    while 1 {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 70 "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            utl::error FLW 71 "clock net [$net getName] is driven by [$inst getName], not a clock gate"
        }
        set net [[$inst findITerm CLK] getNet]
    }
}

# The branch of a clock net: the net below the bank group's gate that it
# lies under, else the free clk_core net
proc clock_branch {net} {
    global lp_group_gate_pattern
    set branch [[[ord::get_db_block] findBTerm clk_core] getNet]
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [$branch getName]
        }
        set inst [[$net getFirstOutput] getInst]
        if {[string match $lp_group_gate_pattern [$inst getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm CLK] getNet]
    }
}

# Registers by clock and by clock-gate branch
set domain(clk_core) {}
set domain(clk_reg)  {}
set branches [dict create]
foreach inst [$block getInsts] {
    if {![scan_register $inst]} continue
    set net  [[$inst findITerm CLK] getNet]
    set root [clock_root $net]
    if {![info exists domain($root)]} {
        utl::error FLW 72 "[$inst getName] is clocked from $root"
    }
    lappend domain($root) $inst
    if {$root eq "clk_core"} {
        dict lappend branches [clock_branch $net] $inst
    }
}

# A synchronizer's second stage: the register whose D is the first stage's
# QN, directly or through one inverter or buffer.
proc second_stage {first} {
    set net [[$first findITerm QN] getNet]
    set found {}
    foreach pass {0 1} {
        set next {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {$pass == 0 && [regexp {^(INV|BUF)} $master]} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        if {$pass == 0} {
            if {[llength $found] || [llength $next] != 1} break
            set net [lindex $next 0]
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 73 "[$first getName] has [llength $found] second stages"
    }
    return [lindex $found 0]
}

set follower [dict create]
foreach inst [concat $domain(clk_core) $domain(clk_reg)] {
    if {[string match *first_stage* [$inst getName]]} {
        dict set follower $inst [second_stage $inst]
    }
}
set followed [dict create]
dict for {first second} $follower {
    dict set followed $second $first
}

# Orders a list of registers east along the lower half of their stripe and
# west along the upper half. Second stages ride behind their first stage.
proc stripe_order {insts} {
    upvar follower follower followed followed
    set placed {}
    foreach inst $insts {
        if {[dict exists $followed $inst]} continue
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set by_y [lsort -integer -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]

    # The registers of one clock net stay together, in the order of the
    # first of them along the stripe, so that a chain crosses from one gate's
    # registers to another's only once for each net.
    set nets [dict create]
    set first [dict create]
    set position 0
    foreach entry [concat $lower $upper] {
        set inst [lindex $entry 0]
        set net [[$inst findITerm CLK] getNet]
        dict lappend nets $net $inst
        if {![dict exists $first $net]} {
            dict set first $net $position
        }
        incr position
    }
    set starts {}
    dict for {net position} $first {
        lappend starts [list $position $net]
    }
    set order {}
    foreach start [lsort -integer -index 0 $starts] {
        set net [lindex $start 1]
        foreach inst [dict get $nets $net] {
            lappend order $inst
            if {[dict exists $follower $inst]} {
                lappend order [dict get $follower $inst]
            }
        }
    }
    return $order
}

# Chains per branch, each new one to the branch whose chains are longest
set shares [dict create]
dict for {branch members} $branches {
    dict set shares $branch 1
}
for {set chain [dict size $branches]} {$chain < $core_chains} {incr chain} {
    set longest ""
    set length  0
    dict for {branch members} $branches {
        set each [expr {double([llength $members]) / [dict get $shares $branch]}]
        if {$each > $length} {
            set longest $branch
            set length  $each
        }
    }
    dict incr shares $longest
}
if {[dict size $branches] > $core_chains} {
    utl::error FLW 82 "[dict size $branches] clk_core branches for $core_chains chains"
}

# Stripes of equal count by height within a branch. A second stage counts
# in its first stage's stripe.
set chains {}
foreach branch [lsort [dict keys $branches]] {
    set leaders {}
    foreach inst [dict get $branches $branch] {
        if {[dict exists $followed $inst]} continue
        lassign [$inst getLocation] x y
        lappend leaders [list $inst $y]
    }
    set leaders [lsort -integer -index 1 $leaders]
    set total   [llength $leaders]
    set count   [dict get $shares $branch]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last  [expr {($stripe + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $leaders $first $last] {
            set inst [lindex $entry 0]
            lappend members $inst
            if {[dict exists $follower $inst]} {
                lappend members [dict get $follower $inst]
            }
        }
        lappend chains [stripe_order $members]
    }
}
lappend chains [stripe_order $domain(clk_reg)]

# ============================================================================
# Chain ends
# ============================================================================

# In functional operation scan_out shows the last register of its chain. A
# register with a plain synchronous reset ($_SDFF_, not one whose reset waits
# for an enable) makes the port known after reset, and the one nearest the
# port keeps the output wire short. Synchronizer stages keep their places.
proc pin_centre {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ends {}
set chain 0
foreach order $chains {
    set term [$block findBTerm "scan_out\\\[$chain\\\]"]
    if {$term eq "NULL"} {
        utl::error FLW 83 "no scan_out port for chain $chain"
    }
    lassign [pin_centre $term] px py
    set best -1
    set distance 0
    set index 0
    foreach inst $order {
        set name [$inst getName]
        if {[string match {*$_SDFF_*} $name] && ![dict exists $follower $inst] && ![dict exists $followed $inst]} {
            lassign [$inst getLocation] x y
            set d [expr {abs($x - $px) + abs($y - $py)}]
            if {$best < 0 || $d < $distance} {
                set best $index
                set distance $d
            }
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 84 "chain $chain holds no register with a plain synchronous reset"
    }
    set last [lindex $order $best]
    lappend ends [lreplace $order $best $best] $last
    utl::info FLW 85 "chain $chain ends on [$last getName], [format %.1f [expr {$distance / double($dbu)}]] um from its port"
    incr chain
}
set chains {}
foreach {order last} $ends {
    lappend chains [concat $order [list $last]]
}

# ============================================================================
# Stitching
# ============================================================================

# Port names keep the netlist's escapes, so they are matched without them.
set ports [dict create]
foreach term [$block getBTerms] {
    dict set ports [string map {\\ ""} [$term getName]] $term
}

set listing [open $reports/scan_chains.txt w]
set chain 0
foreach order $chains {
    if {![dict exists $ports "scan_in\[$chain\]"] || ![dict exists $ports "scan_out\[$chain\]"]} {
        utl::error FLW 74 "no scan_in or scan_out port for chain $chain"
    }
    set scan_in  [dict get $ports "scan_in\[$chain\]"]
    set scan_out [dict get $ports "scan_out\[$chain\]"]
    if {![llength $order]} {
        utl::error FLW 75 "chain $chain is empty"
    }
    if {[string match *first_stage* [[lindex $order end] getName]]} {
        utl::error FLW 76 "chain $chain ends on [[lindex $order end] getName]"
    }

    set previous [$scan_in getNet]
    if {[llength [$previous getITerms]]} {
        utl::error FLW 77 "scan_in\[$chain\] already drives [llength [$previous getITerms]] pins"
    }
    set position 0
    foreach inst $order {
        set si [scan_input $inst]
        if {[$si getNet] ne "NULL"} {
            utl::error FLW 78 "[$inst getName] is stitched twice"
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $qn connect $previous
        }
        puts $listing "$chain $position [$inst getName]"
        incr position
    }

    # The port leaves its tie cell, or the buffer behind one, and joins the
    # last register's output.
    set old [$scan_out getNet]
    foreach term [$old getITerms] {
        set driver [$term getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set tied [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
                set driver [[lindex [$tied getITerms] 0] getInst]
                set master [[$driver getMaster] getName]
            } else {
                continue
            }
        }
        if {![string match TIE* $master]} {
            utl::error FLW 79 "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
        }
        set tied [[lindex [$driver getITerms] 0] getNet]
        odb::dbInst_destroy $driver
        if {$tied ne "NULL" && $tied ne $old} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out disconnect
    $scan_out connect $previous
    odb::dbNet_destroy $old

    utl::info FLW 80 "chain $chain: [llength $order] registers"
    incr chain
}
close $listing

# Every scan register is on a chain.
foreach inst [$block getInsts] {
    if {[scan_register $inst] && [[scan_input $inst] getNet] eq "NULL"} {
        utl::error FLW 81 "[$inst getName] is on no chain"
    }
}
