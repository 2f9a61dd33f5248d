# ----------------------------------------------------------------------------
# cts.tcl: clock tree, timing repair, legalization
# ----------------------------------------------------------------------------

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

# The builder puts macros on a tree of their own, clocked well ahead of the
# registers. The SRAM clock pins come off their group's gated clock for the
# build and get a leaf buffer of their own after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# Clock buffers are LVT, and the long-wire repair inside the builder would
# otherwise take SLVT ones.
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_masters -root_buf $clock_root \
    -sink_clustering_enable -repair_clock_nets
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use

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

# Each SRAM clock pin loads 25 fF, twice a whole leaf of flops, so it gets a
# root-size buffer of its own. Its input taps the tree one level above the
# nearest leaf buffer's input, so the SRAM is clocked ahead of its registers.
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
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root] clkbuf_sram_$index]
    set leaf   [odb::dbNet_create $block clknet_sram_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts $sram_leaves [format "%-50s %-60s %6.1f um" [[$pin getInst] getName] [$tap getName] \
        [expr {double($distance) / $dbu}]]
    incr index
}
close $sram_leaves

# ============================================================================
# Clock slew
# ============================================================================

source flow/clock_slew.tcl
set split [split_clock_nets $clock_slew_target 8]
utl::info FLW 92 "$split clock buffers added for slew"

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
