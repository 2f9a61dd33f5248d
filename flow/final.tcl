# ----------------------------------------------------------------------------
# final.tcl: fill, final database, DEF, netlist and timing
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries {SS FF}
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

# The legalizer keeps LVT and SLVT cells apart by implant, so the rows that
# hold SLVT cells take the SLVT twins of the fillers.
set fillers {}
foreach master $fill_cells {
    lappend fillers $master [regsub {_L$} $master _SL]
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Final views
# ============================================================================

set physical {}
foreach master [concat $fillers $tap_cell] {
    lappend physical $master
}
write_verilog -remove_cells $physical $out/6_final.v

# Synthesis split the buses into escaped bit names. Without the escapes the
# ports read back as the RTL's buses, which the sign-off simulations of the
# final netlist need. The netlist above keeps the bit names.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    set name [string map {\\ ""} [$term getName]]
    if {$name eq [$term getName]} continue
    set net [$term getNet]
    if {$net ne "NULL" && [$net getName] eq [$term getName]} {
        $net rename $name
    }
    $term rename $name
}

# Written before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef

report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/final_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set figures [open $reports/final_summary.txt w]
puts $figures [format "setup_wns_ss_ps    %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
puts $figures [format "setup_tns_ss_ps    %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $figures [format "hold_wns_ff_ps     %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
puts $figures [format "hold_tns_ff_ps     %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ff min]]]
close $figures
