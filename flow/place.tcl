# ----------------------------------------------------------------------------
# place.tcl: timing-driven placement, design repair, legalization
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries {SS FF}
read_db $out/2_pdn.odb
read_constraints
check_constrained

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock
set_dont_use $dont_use

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Ports and electrical repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect
check_supply_pins

# ============================================================================
# Legalization
# ============================================================================

# Port and repair buffers that landed in the clk_reg strip, or west of it
# at the pins, join its fence, which would otherwise push them past wall 0.
# So do those that land above or below the core in the strip's columns,
# since the SRAMs on the north edge leave them no legal site within reach.
set block [ord::get_db_block]

# The scan port buffers serve chains that run east of the strip, and the
# strip's rows near the west pins are full, so they stand just east of it.
set strip [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]] && ![string match scan_out* [$term getName]]} continue
    foreach pin [[$term getNet] getITerms] {
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setLocation [expr {[$strip xMax] + 2 * [$block getDbUnitsPerMicron]}] \
                [lindex [$inst getLocation] 1]
        }
    }
}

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

detailed_placement
optimize_mirroring
check_placement -verbose
check_grid
estimate_parasitics -placement

write_db $out/3_place.odb

# ============================================================================
# Reports
# ============================================================================

# Setup at SS and hold at FF, with ideal clocks before the tree
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 \
    -fields {slew cap fanout} > $reports/place_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set summary [open $reports/place_paths.txt w]
puts $summary [format "%9s %6s  %-60s %s" slack levels startpoint endpoint]
set ends [find_timing_paths -corner ss -path_delay max -group_path_count 5 -sort_by_slack]
foreach end [lrange $ends 0 4] {
    set start  [get_property $end startpoint]
    set levels [expr {[get_property $start direction] eq "input" ? 0 : -1}]
    foreach point [get_property $end points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr levels
        }
    }
    puts $summary [format "%9.1f %6d  %-60s %s" [get_property $end slack] $levels \
        [get_full_name $start] [get_full_name [get_property $end endpoint]]]
}
close $summary

# Utilization: cells with taps, without fill and decap, plus SRAMs, over
# the core
set dbu        [$block getDbUnitsPerMicron]
set cells      0
set slvt       0
set cell_area  0.0
set tap_area   0.0
set sram_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set ss        [sta::find_scene ss]
set ff        [sta::find_scene ff]

set figures [open $reports/place_summary.txt w]
puts $figures [format "placed_cells       %10d"   $cells]
puts $figures [format "cell_area_um2      %10.1f" $cell_area]
puts $figures [format "tap_area_um2       %10.1f" $tap_area]
puts $figures [format "sram_area_um2      %10.1f" $sram_area]
puts $figures [format "core_area_um2      %10.1f" $core_area]
puts $figures [format "utilization_pct    %10.2f" [expr {100 * ($cell_area + $tap_area + $sram_area) / $core_area}]]
puts $figures [format "slvt_pct           %10.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "setup_wns_ss_ps    %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
puts $figures [format "setup_tns_ss_ps    %10.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $figures [format "hold_wns_ff_ps     %10.1f" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
close $figures

if {100.0 * $slvt / $cells > $slvt_limit_pct} {
    utl::error FLW 40 [format "SLVT on %.1f%% of placed cells, over the %.0f%% limit" \
        [expr {100.0 * $slvt / $cells}] $slvt_limit_pct]
}
