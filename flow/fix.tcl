# ----------------------------------------------------------------------------
# fix.tcl: repair on the routed design after the ECO
# ----------------------------------------------------------------------------
#
# The ECO repairs on the wires of the route before it and then routes every
# net again, and a few high-fanout nets come out of that reroute with longer
# or thinner wires than before, and a few paths with less hold. This stage
# reads the parasitics of the ECO's result, extracted in a session of their
# own, and repairs only the nets over the Liberty limits at SS, TT or FF and,
# where a sign-off margin is missed, the paths under it. The new and resized
# cells are placed among locked neighbours, and only the nets whose pins
# changed or moved lose their wires and are routed again among the old ones.
# A stage with nothing to repair writes its start unchanged.

source flow/common.tcl

if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set start [expr {[info exists ::env(FIX_START)] ? $::env(FIX_START) : "6_eco"}]
set stage [expr {[info exists ::env(FIX_NAME)]  ? $::env(FIX_NAME)  : "6_fix"}]
set spef  [expr {[info exists ::env(FIX_SPEF)]  ? $::env(FIX_SPEF)  : "${stage}_start"}]

read_libraries {SS TT FF}
read_db $out/$start.odb
remove_fillers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock
set_dont_use $dont_use

set block [ord::get_db_block]
set ss [sta::find_scene ss]
set tt [sta::find_scene tt]
set ff [sta::find_scene ff]
# Placement estimates first, so that a net that the repair changes is
# estimated again rather than kept with its extracted wire (as in the ECO)
estimate_parasitics -placement
foreach corner {ss tt ff} {
    read_spef -corner $corner $out/$spef.spef
}

proc slacks {} {
    global ss tt ff
    return [list [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $ff min]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $tt min]]]
}
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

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

# The tightest slew limit among the pins that miss theirs, from a
# report_check_types listing; empty when no slew is missed
proc tightest_slew_limit {file} {
    set limit ""
    set section ""
    set report [open $file r]
    while {[gets $report line] >= 0} {
        if {[regexp {^max (slew|capacitance)} $line -> section]} continue
        if {$section eq "slew" && [regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_limit]} {
            if {$limit eq "" || $pin_limit < $limit} {
                set limit $pin_limit
            }
        }
    }
    close $report
    return $limit
}

lassign [slacks] setup_before hold_before hold_before_tt
set misses_before [electrical_misses]
utl::info FLW 110 [format "start: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at TT, %d electrical misses" \
    $setup_before $hold_before $hold_before_tt $misses_before]
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_before.txt

set torn {}
set markers 0
set retries 0
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set timing_missed [expr {$setup_before < $signoff_setup_margin
                         || min($hold_before, $hold_before_tt) < $signoff_hold_margin}]
if {$misses_before > 0 || $timing_missed} {
    set shapes [net_shapes]
    global_route -start_incremental

    # repair_design judges the slew at a net's loads at the slow corner
    # alone and without its margin: in run P6 one net read 317 ps at SS and
    # 350 ps at FF against the 320 ps limit, and was left as it was. So the
    # repair aims at a design-wide limit below the tightest limit missed,
    # by the ECO's slew margin, which catches such nets at SS too.
    set slew_limit [tightest_slew_limit $reports/${stage}_electrical_before.txt]
    if {$slew_limit eq ""} {
        set slew_limit $kit_max_slew
    }
    set slew_target [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
    utl::info FLW 116 [format "repair aims at %.1f ps of slew (limit %.1f ps)" $slew_target $slew_limit]
    set_max_transition $slew_target [current_design]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

    # Paths under a sign-off margin after the reroute, repaired on its
    # extracted parasitics at SS, TT and FF
    if {$timing_missed} {
        utl::info FLW 118 [format "margins missed: repair aims at %.1f ps of setup and %.1f ps of hold" \
            $fix_setup_margin $fix_hold_margin]
        repair_timing -setup_margin $fix_setup_margin -hold_margin $fix_hold_margin -verbose
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    set_max_transition $kit_max_slew [current_design]

    # Cells that existed keep their places; new cells in the clk_reg strip
    # join its fence.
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
    utl::info FLW 111 "[llength $torn] nets changed and lost their wires: [lrange $torn 0 19]"

    # Every signal net but the clock nets loses its wires, and the router
    # starts again from the guides. The ECO stages route this way, and their
    # routes ended clean in every run.
    proc tear_signal_nets {block} {
        set torn {}
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend torn [$net getName]
        }
        return $torn
    }

    # The route among the old wires gets a bounded number of passes. Those
    # that ended clean (runs K1, L2, L3) needed at most eight, and those that
    # stalled (P8 at 229 markers, R1 at 2,311) stood still for over 50. One
    # that leaves markers after its passes, or stops on a pin without access
    # point next to a new cell (tearing that net alone led to R1's stall),
    # is followed by one route of every signal net from the guides.
    set old_wire_passes 16
    set passes $old_wire_passes
    while {1} {
        set failed [catch {
            detailed_route \
                -output_drc      $reports/${stage}_drc.rpt \
                -droute_end_iter $passes \
                -or_seed 1 \
                -verbose 1
        } message]
        if {$failed} {
            if {$message ne "DRT-1231" || $retries > 0} {
                utl::error FLW 112 "detailed route failed: $message"
            }
            # The error names only its code, so the pin is read from the
            # stage's log, the last one that the router named.
            set pin_name "unknown"
            if {[info exists ::env(FIX_LOG)] && [file exists $::env(FIX_LOG)]} {
                set log [open $::env(FIX_LOG) r]
                foreach line [split [read $log] "\n"] {
                    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
                }
                close $log
            }
            set torn [tear_signal_nets $block]
            utl::warn FLW 113 "no access point on $pin_name, [llength $torn] signal nets are routed again from their guides"
        } else {
            set markers [count_markers $reports/${stage}_drc.rpt]
            if {$markers == 0 || $retries > 0} break
            set torn [tear_signal_nets $block]
            utl::warn FLW 117 "$markers router markers after $passes passes among the old wires, [llength $torn] signal nets are routed again from their guides"
        }
        incr retries
        set passes $route_end_iteration
    }
    set markers [count_markers $reports/${stage}_drc.rpt]
    if {$markers > 0} {
        utl::error FLW 114 "$markers router markers left after the repair's route"
    }
    if {![design_is_routed]} {
        utl::error FLW 115 "nets left unrouted after the repair"
    }
}

write_db $out/$stage.odb

set figures [open $reports/${stage}_summary.txt w]
puts $figures [format "setup_start_ss_ps        %10.1f" $setup_before]
puts $figures [format "hold_start_ff_ps         %10.1f" $hold_before]
puts $figures [format "hold_start_tt_ps         %10.1f" $hold_before_tt]
puts $figures [format "electrical_misses_start  %10d" $misses_before]
puts $figures [format "torn_nets                %10d" [llength $torn]]
puts $figures [format "access_retries           %10d" $retries]
puts $figures [format "cells_before             %10d" [dict size $before]]
puts $figures [format "cells_after              %10d" [llength [$block getInsts]]]
puts $figures [format "router_markers           %10d" $markers]
close $figures
