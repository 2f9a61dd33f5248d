# ----------------------------------------------------------------------------
# lp/groute.tcl: global route of the low-power level, and a repair on its
# parasitics with margins that outlast detailed routing
# ----------------------------------------------------------------------------

# The level's first layout (run L1) ran the released global-route stage,
# whose repair aims at 10 ps of setup and hold at SS and FF and at the
# cells' own slew limits. Detailed routing then took setup at SS from
# +11.2 to +19.7 ps and hold at FF from +9.7 to -3.6 ps, and left 233 slew
# misses, so the ECO stage repaired 1,374 cells and routed every signal net
# again (2 h 21 min), and the fix and hold stages routed twice more (about
# 1 h each). This stage aims its setup and slew repair far enough above the
# post-route triggers (setup 20 ps at SS, no slew or capacitance miss) that
# routing should not undo them, and its hold repair 2 ps above the released
# stage's, so that the one repair after routing (flow/lp/fix.tcl) has fewer
# nets to route again.
#
# A first try aimed hold at 22 ps: 14,773 endpoints lay under it, most of
# them scan links, and after 13 minutes the repair had not ended, so the
# try was stopped. The hold repair after routing cannot be avoided at a
# margin whose buffers the power goals can bear.

source flow/common.tcl

# Aims of this stage, in ps and in percent of the limits
set lp_groute_setup_margin 18.0
set lp_groute_hold_margin  12.0
set lp_groute_slew_margin  30
set lp_groute_cap_margin   20

# TT joins SS and FF: sign-off judges hold at all three corners, and run L1
# missed hold at SS and at TT on scan-input paths.
read_libraries {SS TT FF}
read_db $out/4_cts.odb
set ::clock_tree_built 1

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock

# ============================================================================
# Global route
# ============================================================================

# The layer adjustments of the released stage
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.10 M7 0.15}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

tee -file $reports/groute_layers.txt \
    {global_route -congestion_report_file $reports/groute_congestion.rpt -verbose}

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read. Read after the route's parasitics, the
# choice rests on the clock wires that sign-off will see, not on the
# placement estimate; in run L1 the earlier choice fell on a register 20 ps
# early at SS and hid a scan input's hold miss.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Repair on route parasitics
# ============================================================================

# Repair buffers that landed in the clk_reg strip join its fence, and the
# nets that legalization moves are routed again.
proc legalize {} {
    set block [ord::get_db_block]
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
    global_route -start_incremental
    detailed_placement -max_displacement {1500 300}
    optimize_mirroring
    global_route -end_incremental
    estimate_parasitics -global_routing
}

set_dont_use $dont_use

# repair_design judges the slew at a net's loads at SS alone and without
# its -slew_margin, so the repair aims at a design-wide limit below the
# cells' own, as the ECO stage does, and the reports go back to the limit.
set_max_transition [expr {$kit_max_slew * (1.0 - $lp_groute_slew_margin / 100.0)}] [current_design]
repair_design -slew_margin $lp_groute_slew_margin -cap_margin $lp_groute_cap_margin
legalize

repair_timing -setup_margin $lp_groute_setup_margin -hold_margin $lp_groute_hold_margin -verbose
repair_design -slew_margin $lp_groute_slew_margin -cap_margin $lp_groute_cap_margin
legalize
set_max_transition $kit_max_slew [current_design]

check_supply_pins
check_placement -verbose

write_db $out/5_groute.odb

# ============================================================================
# Reports
# ============================================================================

report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/groute_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold_ff.txt
report_checks -corner ss -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_clock_skew -setup -digits 1 > $reports/groute_skew.txt
report_clock_skew -hold  -digits 1 >> $reports/groute_skew.txt

set block [ord::get_db_block]
set figures [open $reports/groute_summary.txt w]
foreach {corner kind} {ss max ss min tt min ff min} {
    set scene [sta::find_scene $corner]
    set name  [expr {$kind eq "max" ? "setup" : "hold"}]
    puts $figures [format "%-18s %10.1f" ${name}_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]]
    puts $figures [format "%-18s %10.1f" ${name}_tns_${corner}_ps \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
}
puts $figures [format "%-18s %10d" cells [llength [$block getInsts]]]
close $figures
