# ----------------------------------------------------------------------------
# lp/hold.tcl: hold repair at every corner after the fix stage
# ----------------------------------------------------------------------------

source flow/common.tcl

if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set start 6_fix
set stage 6_hold
set spef  6_hold_start

read_libraries {SS TT FF}
read_db $out/$start.odb
remove_fillers
set ::clock_tree_built 1

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock
set_dont_use $dont_use

set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {ss tt ff} {
    read_spef -corner $corner $out/$spef.spef
}

# The port budgets' reference register is the one nearest the mean clock
# arrival, chosen when the SDC is read. Read before the wires, as in the
# earlier stages, the choice fell on a register 20 ps early at SS, and a
# scan input's hold looked 22 ps better than at sign-off.
read_constraints
set_propagated_clock [all_clocks]

# Hold at each corner
proc hold_slacks {} {
    set slacks {}
    foreach corner {ss tt ff} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    return $slacks
}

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

proc tear {shapes} {
    set torn {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $shapes $name] && [dict get $shapes $name] eq [net_shape $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend torn $name
    }
    return $torn
}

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

# ============================================================================
# Repair
# ============================================================================

# The ECO and fix stages judge hold at TT and FF only. The sign-off run of
# run L1 found a scan input port path 6.7 ps under at SS, where the port
# registers' clock arrives latest, so this stage repairs hold on all three.
# Like the ECO and fix stages, it repairs only when a corner is under the
# sign-off margin, and then aims above it, since each of its routes takes
# about an hour.
lassign [hold_slacks] hold_ss hold_tt hold_ff
utl::info FLW 130 [format "start: hold %.1f ps at SS, %.1f ps at TT, %.1f ps at FF" $hold_ss $hold_tt $hold_ff]
report_checks -path_delay min -corner ss -format full_clock_expanded -group_path_count 5 \
    > $reports/${stage}_hold_ss_before.rpt

set torn {}
set markers 0
if {min($hold_ss, $hold_tt, $hold_ff) < $signoff_hold_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set shapes [net_shapes]
    global_route -start_incremental
    repair_timing -hold -hold_margin $fix_hold_margin -verbose

    # Only new and resized cells move
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {1500 300}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect
    check_supply_pins

    set torn [tear $shapes]
    global_route -end_incremental
    utl::info FLW 131 "[llength $torn] nets changed and lost their wires: [lrange $torn 0 19]"

    detailed_route \
        -output_drc      $reports/${stage}_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -or_seed 1 \
        -verbose 1
    set markers [count_markers $reports/${stage}_drc.rpt]
    if {$markers > 0} {
        utl::error FLW 132 "$markers router markers left after the hold repair's route"
    }
    if {![design_is_routed]} {
        utl::error FLW 133 "nets left unrouted after the hold repair"
    }
}

write_db $out/$stage.odb

set figures [open $reports/${stage}_summary.txt w]
puts $figures [format "hold_start_ss_ps         %10.1f" $hold_ss]
puts $figures [format "hold_start_tt_ps         %10.1f" $hold_tt]
puts $figures [format "hold_start_ff_ps         %10.1f" $hold_ff]
puts $figures [format "torn_nets                %10d" [llength $torn]]
puts $figures [format "router_markers           %10d" $markers]
close $figures
