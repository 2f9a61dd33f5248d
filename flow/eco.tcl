# ----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed design
# ----------------------------------------------------------------------------

source flow/common.tcl

# The kit update's ECO runs this stage again on its own kit, start and name.
if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_route"}]
set stage [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "6_eco"}]

read_libraries {SS TT FF}

# The updated kit's Liberty lacks the banned cells, which the start still
# holds until the swap, so their old timing is read for the start alone.
if {[info exists kit_banned_dir]} {
    foreach corner {SS TT FF} {
        foreach lib [glob $kit_banned_dir/*_${corner}_*] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
}
read_db $out/$start.odb
remove_fillers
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

# The router's markers after its last iteration
proc count_markers {file} {
    set markers 0
    set drc [open $file r]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $drc
    return $markers
}

# Every signal wire goes, and the router starts again from the guides. The
# clock nets keep theirs, unless the repair changed their pins: a clock net
# drawn again after the hold repair gives each leaf another arrival than
# the one the repair timed (run P7 lost 11 ps of hold at FF through the
# reroute, its worst path a scan link between two leaves).
proc route_from_guides {report} {
    global route_end_iteration
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            incr kept
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 104 "$kept clock nets keep their wires"
    detailed_route \
        -output_drc           $report \
        -droute_end_iter      $route_end_iteration \
        -or_seed 1 \
        -verbose 1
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

# ============================================================================
# Repair
# ============================================================================

# The repair works on the extracted timing at SS, TT and FF and places the
# new and resized cells among locked neighbours, so that the cells of paths
# it did not touch keep their places. It runs only where a sign-off margin
# is missed, or where the kit update edits cells.
set tt [sta::find_scene tt]
proc slacks {} {
    global ss tt ff
    return [list [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $ff min]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $tt min]]]
}
proc electrical_misses {} {
    set misses 0
    foreach kind {slew capacitance} {
        incr misses [sta::max_${kind}_violation_count]
    }
    return $misses
}

# Every net is first estimated from placement, and the extraction then
# replaces the estimate on the nets that it holds. A net that the repair
# changes is estimated again, so it never keeps the extracted wire of the
# loads that it lost: in runs P7 and P8 a register output split by the slew
# repair kept 16.9 fF of wire to its moved loads, the hold repair saw a
# 56 ps clock-to-output where routing gave 30 ps, and hold at FF read
# +1.3 ps after the reroute against the repair's +12.0 ps. New nets were
# timed without parasitics (EST-0027).
estimate_parasitics -placement
set parasitics [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : $start}]
foreach corner {ss tt ff} {
    read_spef -corner $corner $out/$parasitics.spef
}
lassign [slacks] setup_before hold_before hold_before_tt
utl::info FLW 100 [format "routed: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at TT" \
    $setup_before $hold_before $hold_before_tt]

# One round a session. The router's patches would not survive an
# extraction in the same session, so the database is written before the
# parasitics of the result are extracted.
set round 1
set full_reroute 0
set torn 0
set markers 0
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set misses [electrical_misses]
set edit [expr {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""}]
set needed [expr {$edit || $setup_before < $signoff_setup_margin
                  || min($hold_before, $hold_before_tt) < $signoff_hold_margin || $misses > 0}]
if {$needed} {
    set shapes [net_shapes]
    global_route -start_incremental

    # A netlist edit of the kit update's ECO comes first, so that its nets
    # are torn and routed with the repair's.
    if {$edit} {
        source $::env(ECO_EDIT)
    }
    # repair_design judges the slew at a net's loads at SS alone and
    # without its margin, so the repair aims at a design-wide limit below
    # the cells' own by the margin, and the reports after the reroute go
    # back to the cells' limit.
    set_max_transition [expr {$kit_max_slew * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_max_transition $kit_max_slew [current_design]

    # Cells that existed keep their places, and only new or resized ones
    # move. New cells in the clk_reg strip join its fence.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach fence [$block getRegions] {
        set box   [lindex [$fence getBoundaries] 0]
        set group [lindex [$fence getGroups] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} continue
            lassign [$inst getLocation] x y
            if {$x < [$box xMax]} {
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

    set torn [tear $shapes]
    global_route -end_incremental
    utl::info FLW 102 "$torn routed nets changed"

    # Routing only the torn nets among the old wires left markers that the
    # router never cleared (3,500 over 60 passes in run P5), so every signal
    # wire but the clock nets' goes and the router starts again from the
    # guides.
    set full_reroute 1
    route_from_guides $reports/${stage}_drc.rpt
    set markers [count_markers $reports/${stage}_drc.rpt]
    if {![design_is_routed]} {
        utl::error FLW 101 "nets left unrouted after the ECO"
    }
}
check_antennas -report_file $reports/${stage}_antennas.txt

write_db $out/$stage.odb

# ============================================================================
# Reports
# ============================================================================

extract $stage
lassign [slacks] setup hold hold_tt
set figures [open $reports/${stage}_summary.txt w]
puts $figures [format "setup_routed_ss_ps %10.1f" $setup_before]
puts $figures [format "hold_routed_ff_ps  %10.1f" $hold_before]
puts $figures [format "hold_routed_tt_ps  %10.1f" $hold_before_tt]
puts $figures [format "setup_wns_ss_ps    %10.1f" $setup]
puts $figures [format "setup_tns_ss_ps    %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $figures [format "hold_wns_ff_ps     %10.1f" $hold]
puts $figures [format "hold_tns_ff_ps     %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
puts $figures [format "hold_wns_tt_ps     %10.1f" $hold_tt]
puts $figures [format "electrical_misses  %10d" [electrical_misses]]
puts $figures [format "torn_nets          %10d" $torn]
puts $figures [format "cells_before       %10d" [dict size $before]]
puts $figures [format "cells_after        %10d" [llength [$block getInsts]]]
puts $figures [format "full_reroute       %10d" $full_reroute]
puts $figures [format "router_markers     %10d" $markers]
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
