# ----------------------------------------------------------------------------
# eco.tcl: scan tails and timing repair on the routed design
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries {SS TT FF}
read_db $out/6_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock
set_dont_use $dont_use

set block [ord::get_db_block]
set ss    [sta::find_scene ss]
set ff    [sta::find_scene ff]

# Pins, masters and places of a net's cells, to find the wires that must go
proc net_shape {net} {
    set shape {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend shape [$term getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
    foreach term [$net getBTerms] {
        lappend shape [$term getName]
    }
    return $shape
}

proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set shapes [$net getName] [net_shape $net]
    }
    return $shapes
}

# Wires of nets whose pins changed or moved
proc tear {shapes} {
    set torn 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $shapes $name] && [dict get $shapes $name] eq [net_shape $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr torn
        }
    }
    return $torn
}

define_process_corner -ext_model_index 0 X
proc extract {name} {
    global out rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/$name.spef
    foreach corner {ss tt ff} {
        read_spef -corner $corner $out/$name.spef
    }
}

extract 6_route
set tt [sta::find_scene tt]
set setup_before [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_scene $ff min]]
set hold_before_tt [sta::time_sta_ui [sta::worst_slack_scene $tt min]]
utl::info FLW 100 [format "routed: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at TT" \
    $setup_before $hold_before $hold_before_tt]

set shapes [net_shapes]
global_route -start_incremental

# ============================================================================
# Scan chain tails
# ============================================================================

source flow/scan_tail.tcl

# ============================================================================
# Electrical and timing repair
# ============================================================================

# Sign-off times the typical corner too, where an input path missed hold
# that neither SS nor FF showed, so all three are loaded. Extracted wires
# also gave slews over the Liberty limit that the estimates had not shown.
# The margins are small because the parasitics are extracted. Cells that
# existed keep their places, and only new or resized ones move.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design
set setup_margin 2.0
set hold_margin  2.0
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# New cells in the clk_reg strip join its fence. Where a new cell finds no
# free site among locked neighbours, they are freed and may move too.
foreach fence [$block getRegions] {
    set box   [lindex [$fence getBoundaries] 0]
    set group [lindex [$fence getGroups] 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
        }
    }
}
set legal [expr {![catch {detailed_placement -max_displacement {1500 300}}]}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
if {!$legal} {
    utl::warn FLW 103 "new cells not legal among locked neighbours, placing again with all cells free"
    detailed_placement -max_displacement {1500 300}
}
global_connect
check_supply_pins

# ============================================================================
# Incremental route
# ============================================================================

utl::info FLW 102 "[tear $shapes] routed nets changed and lost their wires"
global_route -end_incremental

# Routing only the changed nets among the old wires gave over two million
# markers in the router's first pass, so every signal wire goes and the
# router starts again from the guides.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -droute_end_iter      $route_end_iteration \
    -or_seed 1 \
    -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} {
    utl::error FLW 101 "nets left unrouted after the ECO route"
}

write_db $out/6_eco.odb

# ============================================================================
# Reports
# ============================================================================

extract 6_eco
set figures [open $reports/eco_summary.txt w]
puts $figures [format "setup_routed_ss_ps %10.1f" $setup_before]
puts $figures [format "hold_routed_ff_ps  %10.1f" $hold_before]
puts $figures [format "setup_wns_ss_ps    %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
puts $figures [format "setup_tns_ss_ps    %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $figures [format "hold_wns_ff_ps     %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
puts $figures [format "hold_tns_ff_ps     %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
puts $figures [format "hold_wns_tt_ps     %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $tt min]]]
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
