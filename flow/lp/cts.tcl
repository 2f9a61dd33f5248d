# ----------------------------------------------------------------------------
# lp/cts.tcl: clock tree through the level's clock gates, repair, legalization
# ----------------------------------------------------------------------------

# Run through flow/lp/stage.tcl. flow/cts.tcl with three changes: each
# register gate is moved to the centre of the registers it drives before the
# tree is built, each SRAM's own gate takes the place of the SRAM's leaf
# buffer, and the builder leaves out dummy loads where the settings say so.

source flow/common.tcl

read_libraries {SS FF}
read_db $out/3_place.odb
read_constraints

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock tree
# ============================================================================

# The platform's clock wire (51 ohm/um) has nearly three times the
# resistance of M5, which carries the trunk and the upper levels, so the
# builder would over-buffer the tree.
set clock_wire_layer M5
set clock_masters    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root       BUFx12_ASAP7_75t_L
set_wire_rc -clock -layer $clock_wire_layer

# Every SRAM is clocked by a gate of its own, which drives the SRAM's clock
# pin alone. The builder would put those gates on a tree of their own, as it
# does macros, so their clock pins come off their group's gated clock for
# the build and are joined to the tree after it, where the released flow
# gave each SRAM a leaf buffer of its own.
set sram_clocks {}
set sram_gates  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 110 "[$inst getName] is not clocked by a clock gate of its own"
    }
    set gate [$driver getInst]
    set pin  [$gate findITerm CLK]
    dict set sram_clocks $pin [$pin getNet]
    dict set sram_gates [$gate getName] [$inst findITerm clk]
    $pin disconnect
}

# Each register gate stands at the centre of the clock pins that it drives,
# so that its branch starts beside its registers. The gates of the bank
# groups, which drive whole groups, keep their placed sites.
set moved [open $reports/cts_gate_moves.txt w]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $sram_gates [$inst getName]]} continue
    if {[string match $lp_group_gate_pattern [$inst getName]]} continue
    set sx 0
    set sy 0
    set count 0
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 111 "clock gate [$inst getName] drives no clock pin"
    }
    lassign [$inst getLocation] old_x old_y
    set master [$inst getMaster]
    set x [expr {$sx / $count - [$master getWidth] / 2}]
    set y [expr {$sy / $count - [$master getHeight] / 2}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    puts $moved [format "%-70s %5d sinks %8.2f um" [$inst getName] $count \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
    incr gates
}
close $moved
utl::info FLW 112 "$gates register clock gates moved to the centre of their sinks"

# Clock buffers are LVT, and the long-wire repair inside the builder would
# otherwise take SLVT ones.
set_dont_use *_ASAP7_75t_SL
set cts_options {}
if {!$lp_dummy_loads} {
    lappend cts_options -dont_use_dummy_load
}
clock_tree_synthesis -buf_list $clock_masters -root_buf $clock_root \
    -sink_clustering_enable -repair_clock_nets {*}$cts_options
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use

# The builder's wire repair put the clk_core port's buffer 80 um into the
# die, where the port wire gave it 75 ps of slew at SS. It moves to the port.
set port_net [[$block findBTerm clk_core] getNet]
foreach term [$port_net getITerms] {
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $inst setLocation [expr {max([$box xMax], [$core xMin])}] [$box yMin]
    utl::info FLW 115 "[$inst getName] moved to the clk_core port"
}

# Buffers below a clock net whose own output reaches a sink
proc leaf_buffers {net} {
    set leaves {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {![[$inst getMaster] isCoreAutoPlaceable] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set below [[$inst findITerm Y] getNet]
        if {$below eq "NULL"} continue
        set deeper [leaf_buffers $below]
        if {[llength $deeper]} {
            lappend leaves {*}$deeper
        } else {
            lappend leaves $inst
        }
    }
    return $leaves
}

# Each SRAM's gate takes the tap that the released flow gave the SRAM's own
# leaf buffer, one level above the nearest leaf buffer's input, so the SRAM
# is still clocked ahead of its registers.
# The SRAMs need 50 ps of hold at every corner and have over 300 ps of setup
# slack on both sides, so the early clock costs no setup.
set sram_leaves [open $reports/cts_sram_leaves.txt w]
set index 0
dict for {pin net} $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set distance 1e12
    foreach buffer [leaf_buffers $net] {
        lassign [$buffer getLocation] bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $buffer
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 50 "no leaf buffer under [$net getName] for [[$pin getInst] getName]"
    }
    set tap    [[$nearest findITerm A] getNet]
    set driver [$tap getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tap [[[$driver getInst] findITerm A] getNet]
    }
    # The gate stands at the SRAM's clock pin, so that the tap's wire, not the
    # gate's, crosses the distance. The flow's slew repair would otherwise put
    # repeaters on the one-load gate net toward the SRAM's origin.
    set gate [$pin getInst]
    $pin connect $tap
    $gate swapMaster [$db findMaster $lp_sram_gate_master]
    lassign [[dict get $sram_gates [$gate getName]] getAvgXY] found sram_x sram_y
    $gate setLocation [expr {round($sram_x)}] [expr {round($sram_y)}]
    $gate setPlacementStatus PLACED
    puts $sram_leaves [format "%-50s %-60s %6.1f um" [[$pin getInst] getName] [$tap getName] \
        [expr {double($distance) / $dbu}]]
    incr index
}
close $sram_leaves

# The taps below need the built tree's arrivals.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Register gate taps
# ============================================================================

# The builder hangs each register gate on its branch's macro tree and
# balances its subtree only coarsely against the branch's own registers. Each
# gate's clock pin is therefore moved to the clock buffer output nearby
# whose SS arrival, plus the gate's delay and subtree, best meets the mean
# arrival of the registers that sit directly on the branch near the gate.
# The slew repair follows, so the new tap wires are repaired too.

# The nearest clock gate above a clock net, or NULL below the free clock
proc gate_above {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ss_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    return [dict get $times clk_core ss]
}

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set sinks [dict create]
set places [dict create]
dict for {pin corners} $latencies {
    set term [sta::sta_to_db_pin $pin]
    set gate [gate_above [$term getNet]]
    dict lappend sinks $gate [dict get $corners ss]
    dict lappend places $gate [concat [lrange [$term getAvgXY] 1 2] [dict get $corners ss]]
}

# The mean arrival of the branch's own registers near a place, or of all of
# them where none is near
proc neighbour_arrival {parent x y} {
    global sinks places lp_tap_reach dbu
    set near {}
    foreach place [dict get $places $parent] {
        lassign $place px py time
        if {abs($px - $x) + abs($py - $y) <= $lp_tap_reach * $dbu} {
            lappend near $time
        }
    }
    if {[llength $near] < 8} {
        return [mean [dict get $sinks $parent]]
    }
    return [mean $near]
}

set buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || ![sta::is_clock [sta::find_pin [$output getName]]]} continue
    lappend buffers $inst
}

set taps [open $reports/cts_gate_taps.txt w]
puts $taps [format "%-66s %6s %8s %8s %8s %8s %6s" gate sinks subtree before target after um]
set moved_taps 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[dict exists $sram_gates [$gate getName]]} continue
    if {[string match $lp_group_gate_pattern [$gate getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set parent    [gate_above [$clock_pin getNet]]
    if {![dict exists $sinks $gate] || ![dict exists $sinks $parent]} {
        utl::error FLW 113 "no registers to balance clock gate [$gate getName] against"
    }
    set before  [ss_arrival [sta::find_pin [$clock_pin getName]]]
    set subtree [expr {[mean [dict get $sinks $gate]] - $before}]
    lassign [$gate getLocation] gx gy
    set target  [expr {[neighbour_arrival $parent $gx $gy] - $subtree}]
    set best      ""
    set best_time $before
    set best_um   0.0
    foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {(abs($bx - $gx) + abs($by - $gy)) / double($dbu)}]
        if {$distance > $lp_tap_reach} continue
        set net [[$buffer findITerm Y] getNet]
        if {[gate_above $net] ne $parent} continue
        set time [ss_arrival [sta::find_pin [[$buffer findITerm Y] getName]]]
        if {abs($time - $target) < abs($best_time - $target)} {
            set best      $net
            set best_time $time
            set best_um   $distance
        }
    }
    if {$best ne "" && abs($before - $target) - abs($best_time - $target) > 5e-12} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved_taps
    } else {
        set best_time $before
    }
    puts $taps [format "%-66s %6d %8.1f %8.1f %8.1f %8.1f %6.1f" [$gate getName] \
        [llength [dict get $sinks $gate]] [expr {1e12 * $subtree}] [expr {1e12 * $before}] \
        [expr {1e12 * $target}] [expr {1e12 * $best_time}] $best_um]
}
close $taps
utl::info FLW 114 "$moved_taps register clock gates moved to other taps"

# ============================================================================
# Clock slew
# ============================================================================

source flow/clock_slew.tcl
set split [split_clock_nets $clock_slew_target 8]
utl::info FLW 92 "$split clock buffers added for slew"

# The tree before any repair, to be read when the repair goes wrong
write_db $out/4_cts_tree.odb
if {[info exists ::env(LP_CTS_TREE_ONLY)]} {
    exit
}

# ============================================================================
# Timing repair
# ============================================================================

# The port delays count from the mean clock arrival, which only the built
# tree gives, so the SDC is read again now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin -verbose

# ============================================================================
# Legalization
# ============================================================================

# Clock and repair buffers that landed in the clk_reg strip join its fence.
foreach fence [$block getRegions] {
    set box   [lindex [$fence getBoundaries] 0]
    set group [lindex [$fence getGroups] 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMax]} {
            $group addInst $inst
        }
    }
}

global_connect
check_supply_pins

# Hold buffers gather at the scan and port inputs, so the legalizer gets a
# wider window than its default of 500 sites and 100 rows. A failure leaves
# the unlegalized database behind to be read.
if {[catch {detailed_placement -max_displacement {1500 300}} message]} {
    write_db $out/4_cts_unlegal.odb
    utl::error FLW 93 $message
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/4_cts.odb

# ============================================================================
# Reports
# ============================================================================

report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/cts_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold  -digits 1 >> $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_cts -out_file $reports/cts_tree.txt

# Clock buffers drive the tree and dummy loads only load it. Hold buffers
# go by name.
set clock_buffers 0
set clock_loads   0
set hold_buffers  0
set cells         0
set slvt          0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} continue
    if {[string match {TAPCELL*} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]] &&
        [sta::is_clock [sta::find_pin [[$inst findITerm A] getName]]]} {
        if {[[$inst findITerm Y] getNet] eq "NULL"} {
            incr clock_loads
        } else {
            incr clock_buffers
        }
    } elseif {[regexp {hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
    }
}

# Port registers against the mean arrival of every register, at each corner
set ports {}
foreach path [find_timing_paths -from [get_ports {tm_bubble* in_valid in_data* cpl_ready}] \
                  -corner ss -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set ports [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [get_ports {tm_wr_* in_ready cpl_valid cpl_data*}] \
                  -corner ss -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set ports [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
lassign [::clock_arrival::measure clk_core] name latencies means
set early  [dict create]
set late   [dict create]
dict for {pin corners} $latencies {
    if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} continue
    dict for {corner time} $corners {
        set off [expr {1e12 * ($time - [dict get $means $corner])}]
        if {![dict exists $early $corner] || $off < [dict get $early $corner]} {
            dict set early $corner $off
        }
        if {![dict exists $late $corner] || $off > [dict get $late $corner]} {
            dict set late $corner $off
        }
    }
}

# Worst slew at the register, gate and SRAM clock pins, and at any pin of
# the tree's buffers
set sink_slew 0.0
set sink_pin  ""
set tree_slew 0.0
set tree_pin  ""
foreach net [$block getNets] {
    set terms [$net getITerms]
    if {![llength $terms] || ![sta::is_clock [sta::find_pin [[lindex $terms 0] getName]]]} continue
    foreach term $terms {
        set pin  [sta::find_pin [$term getName]]
        set slew [get_property $pin slew_max]
        if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
            if {$slew > $tree_slew} {
                set tree_slew $slew
                set tree_pin  [get_full_name $pin]
            }
        } elseif {![$term isOutputSignal] && $slew > $sink_slew} {
            set sink_slew $slew
            set sink_pin  [get_full_name $pin]
        }
    }
}

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set figures [open $reports/cts_summary.txt w]
puts $figures [format "cells              %10d"   $cells]
puts $figures [format "slvt_pct           %10.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "clock_buffers      %10d"   $clock_buffers]
puts $figures [format "clock_loads        %10d"   $clock_loads]
puts $figures [format "hold_buffers       %10d"   $hold_buffers]
puts $figures [format "setup_wns_ss_ps    %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
puts $figures [format "setup_tns_ss_ps    %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $figures [format "hold_wns_ff_ps     %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
puts $figures [format "hold_wns_ss_ps     %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss min]]]
dict for {corner mean} $means {
    puts $figures [format "mean_latency_%s_ps %10.1f" $corner [expr {1e12 * $mean}]]
    puts $figures [format "port_early_%s_ps   %10.1f" $corner [dict get $early $corner]]
    puts $figures [format "port_late_%s_ps    %10.1f" $corner [dict get $late $corner]]
}
puts $figures [format "port_registers     %10d"   [dict size $ports]]
puts $figures [format "clock_pin_slew_ps  %10.1f  %s" $sink_slew $sink_pin]
puts $figures [format "clock_tree_slew_ps %10.1f  %s" $tree_slew $tree_pin]
close $figures
