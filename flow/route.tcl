# ----------------------------------------------------------------------------
# route.tcl: detailed route on M2 to M7, antenna check
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries {SS FF}
read_db $out/5_groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock

if {![grt::have_routes]} {
    utl::error FLW 60 "5_groute.odb holds no global route"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -droute_end_iter      $route_end_iteration \
    -drc_report_iter_step 8 \
    -or_seed 1 \
    -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF has no antenna rules, so the check finds nothing
# to repair; it runs so that a later kit with rules would show them here.
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
    utl::error FLW 61 "nets left unrouted after detailed route"
}

write_db $out/6_route.odb

# ============================================================================
# Reports
# ============================================================================

# The router's own markers after its last iteration
set markers 0
set drc [open $reports/route_drc.rpt r]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc

set figures [open $reports/route_summary.txt w]
puts $figures [format "router_markers     %10d" $markers]
close $figures
