# ----------------------------------------------------------------------------
# eco_reroute.tcl: the ECO's result routed again from its guides
# ----------------------------------------------------------------------------

source flow/common.tcl

if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set stage [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "6_eco"}]

read_libraries {SS TT FF}
read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Route from the guides
# ============================================================================

# Markers that the router leaves among the old wires stay there however many
# passes it makes, so every signal wire goes and the guides of the ECO's
# global route are routed again.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route \
    -output_drc           $reports/${stage}_reroute_drc.rpt \
    -droute_end_iter      $route_end_iteration \
    -or_seed 1 \
    -verbose 1
check_antennas -report_file $reports/${stage}_antennas.txt
if {![design_is_routed]} {
    utl::error FLW 108 "nets left unrouted after the ECO's reroute"
}
set markers 0
set drc [open $reports/${stage}_reroute_drc.rpt r]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc
if {$markers} {
    utl::error FLW 109 "$markers router markers after the ECO's reroute"
}

write_db $out/$stage.odb

# ============================================================================
# Reports
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$stage.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $out/$stage.spef
}
set figures [open $reports/${stage}_summary.txt a]
foreach {figure scene check} {setup_rerouted_ss_ps ss max hold_rerouted_ff_ps ff min hold_rerouted_tt_ps tt min} {
    puts $figures [format "%-18s %10.1f" $figure [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $check]]]
}
puts $figures [format "%-18s %10d" rerouted_markers $markers]
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
