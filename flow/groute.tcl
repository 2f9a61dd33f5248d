# ----------------------------------------------------------------------------
# groute.tcl: global route and timing on its parasitics
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries {SS FF}
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock

# ============================================================================
# Global route
# ============================================================================

# M2 and M3 hold back the most, because the cells' pin access and the M2
# rails leave the detailed router little room there. M6 holds back the least,
# since it is the only east-west layer over the SRAM walls and carries the
# distribution bus across them.
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.10 M7 0.15}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

tee -file $reports/groute_layers.txt \
    {global_route -congestion_report_file $reports/groute_congestion.rpt -verbose}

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
estimate_parasitics -global_routing
repair_design
legalize

repair_timing -setup_margin $groute_setup_margin -hold_margin $groute_hold_margin -verbose
legalize

check_supply_pins
check_placement -verbose

write_db $out/5_groute.odb

# ============================================================================
# Reports
# ============================================================================

report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/groute_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_clock_skew -setup -digits 1 > $reports/groute_skew.txt
report_clock_skew -hold  -digits 1 >> $reports/groute_skew.txt

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set figures [open $reports/groute_summary.txt w]
puts $figures [format "setup_wns_ss_ps    %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
puts $figures [format "setup_tns_ss_ps    %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $figures [format "hold_wns_ff_ps     %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
puts $figures [format "hold_tns_ff_ps     %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
close $figures
