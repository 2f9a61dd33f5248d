# ----------------------------------------------------------------------------
# eco_kit_sta.tcl: routed database timed on the updated kit
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner and one mode per session. The port budgets of each SDC are set
# against the mean clock arrival, and that helper refuses to place a second
# mode's input delays on pins the first mode already referenced.
set corner [string toupper $::env(CORNER)]
set mode   $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
    utl::error FLW 120 "CORNER must be SS, TT or FF and MODE func or shift, not $corner $mode"
}
set kit      [expr {[info exists ::env(KIT)] ? $::env(KIT) : "$::env(BUILD)/kit"}]
set database [expr {[info exists ::env(KIT_STA_DB)] ? $::env(KIT_STA_DB) : "$out/6_eco.odb"}]
set sta_dir  [expr {[info exists ::env(KIT_STA_DIR)] ? $::env(KIT_STA_DIR) : "$::env(BUILD)/kit_sta"}]
file mkdir $sta_dir
source $kit/kit_update.tcl

# ============================================================================
# Libraries and database
# ============================================================================

# The updated Liberty lacks the banned cells that the database may still
# hold. Their original timing is read from the timing-only libraries, so that
# every instance links and is timed as the original kit times it.
read_libraries [list $corner]
set banned_libs [lsort [glob -nocomplain $kit_banned_dir/*_${corner}_*]]
if {![llength $banned_libs]} {
    utl::error FLW 121 "no timing-only library of the banned cells in $kit_banned_dir"
}
foreach lib $banned_libs {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $sta_dir/kit_${corner}_$mode.spef
write_spef $spef
read_spef $spef

# Drivers without parasitics are allowed only where nothing loads them, such
# as dummy clock loads, unread SRAM outputs and reserved input bits.
proc loaded_without_parasitics {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set loaded {}
    foreach line [split $listing "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend loaded $name
            continue
        }
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                lappend loaded $name
                break
            }
        }
        $pins finish
    }
    return $loaded
}

set loaded [loaded_without_parasitics]
if {[llength $loaded]} {
    utl::error FLW 123 "[llength $loaded] loaded drivers lack parasitics: [lrange $loaded 0 4]"
}

# ============================================================================
# Constraints
# ============================================================================

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Banned instances
# ============================================================================

proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^clk(buf|load|slew|inv)} $name]} {
        return "clock tree"
    }
    if {[regexp {^hold\d} $name]} {
        return "hold buffers"
    }
    set slash [string first / $name]
    return [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : "top"}]
}

set instances 0
set by_rule [dict create]
set by_unit [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kit_banned $master]} continue
    incr instances
    dict incr by_rule "[dict get $kit_banned $master] $master"
    dict incr by_unit [unit_of [$inst getName]]
}

# ============================================================================
# Report
# ============================================================================

set report_file $sta_dir/kit_sta_${corner}_$mode.txt
set report [open $report_file w]
puts $report "database  $database"
puts $report "kit       $kit"
puts $report "scene     $mode mode at $corner, parasitics extracted with $rcx_rules"
puts $report "timing    banned cells timed with the original kit's Liberty (timing only):"
foreach lib $banned_libs {
    puts $report "          [file tail $lib]"
}
puts $report ""
puts $report [format "setup_wns_ps             %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps             %10.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "setup_failing_endpoints  %10d" [sta::endpoint_violation_count max]]
puts $report [format "hold_wns_ps              %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ps              %10.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $report [format "hold_failing_endpoints   %10d" [sta::endpoint_violation_count min]]
puts $report [format "max_slew_violations      %10d" [sta::max_slew_violation_count]]
puts $report [format "max_cap_violations       %10d" [sta::max_capacitance_violation_count]]
puts $report ""
puts $report "banned_instances         [format %10d $instances]"
puts $report [format "  %-16s %-28s %9s" rule cell instances]
foreach key [lsort [dict keys $by_rule]] {
    puts $report [format "  %-16s %-28s %9d" {*}$key [dict get $by_rule $key]]
}
puts $report [format "  %-45s %9s" unit instances]
foreach unit [lsort [dict keys $by_unit]] {
    puts $report [format "  %-45s %9d" $unit [dict get $by_unit $unit]]
}
close $report

report_check_types -max_slew -max_capacitance -violators > $sta_dir/kit_electrical_${corner}_$mode.txt
report_checks -path_delay max -format full_clock_expanded > $sta_dir/kit_setup_${corner}_$mode.txt
report_checks -path_delay min -format full_clock_expanded > $sta_dir/kit_hold_${corner}_$mode.txt
utl::info FLW 122 "kit timing of $mode at $corner written to $report_file"
