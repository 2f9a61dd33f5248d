# ----------------------------------------------------------------------------
# hold_trace.tcl: hold paths at FF under two parasitic views
# ----------------------------------------------------------------------------

source flow/common.tcl

if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set database  $::env(TRACE_DB)
set view      $::env(TRACE_VIEW)
set table     $::env(TRACE_FILE)
set count     [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 50}]
set endpoints [expr {[info exists ::env(TRACE_ENDPOINTS)] ? $::env(TRACE_ENDPOINTS) : ""}]

read_libraries {FF}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock-$max_clock

# The repair's view estimates every net from placement and then gives the
# start's extracted wires to the nets that the start holds, as the ECO
# stage does before its repair. The routed view is the extraction after
# the reroute alone.
switch $view {
    repair {
        estimate_parasitics -placement
        read_spef $::env(TRACE_START_SPEF)
    }
    routed {
        read_spef $::env(TRACE_ROUTED_SPEF)
    }
    default {
        utl::error FLW 150 "TRACE_VIEW is $view, not repair or routed"
    }
}

# ============================================================================
# Paths
# ============================================================================

# One row a path: slack, launch clock at the startpoint, data arrival and
# required time at the endpoint, capture clock delay and hold time, in ps,
# then each point's pin and arrival and the place of each cell on the path
set rows [open $table w]
puts $rows "endpoint\tstartpoint\tslack\tlaunch\tarrival\trequired\tcapture\tmargin\tpoints\tcells"
proc write_row {rows path_end} {
    set points  [get_property $path_end points]
    set slack   [get_property $path_end slack]
    set launch  [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set trail {}
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        lappend trail "[get_full_name $pin]=[format %.2f [get_property $point arrival]]"
        set term [sta::sta_to_db_pin $pin]
        if {$term ne "NULL"} {
            set inst [$term getInst]
            lassign [$inst getLocation] x y
            lappend cells "[$inst getName]=$x,$y"
        }
    }
    puts $rows [join [list [get_full_name [get_property $path_end endpoint]] \
                           [get_full_name [get_property $path_end startpoint]] \
                           [format %.2f $slack] [format %.2f $launch] [format %.2f $arrival] \
                           [format %.2f [expr {$arrival - $slack}]] \
                           [format %.2f [sta::time_sta_ui [$path_end target_clk_delay]]] \
                           [format %.2f [sta::time_sta_ui [$path_end margin]]] [join $trail " "] \
                           [join [lsort -unique $cells] " "]] "\t"]
}

# The worst hold path to each endpoint, or to each endpoint of a given list.
# A path search frees the paths of the one before, so each row is written
# before the next search. Path groups each give their own worst, so the list
# is cut after sorting.
set written 0
if {$endpoints eq ""} {
    set ends [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ends [lsort -command {apply {{one other} {
        expr {[get_property $one slack] < [get_property $other slack] ? -1 : 1}}}} $ends]
    foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
        write_row $rows $path_end
        incr written
    }
} else {
    set list [open $endpoints r]
    while {[gets $list line] >= 0} {
        set name [lindex [split $line "\t"] 0]
        if {$name eq "" || $name eq "endpoint"} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::error FLW 151 "endpoint $name not found"
        }
        set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
        if {$path_end eq ""} {
            utl::error FLW 152 "no hold path to $name"
        }
        write_row $rows $path_end
        incr written
    }
    close $list
}
close $rows
if {!$written} {
    utl::error FLW 152 "no hold path found"
}
utl::info FLW 153 "$view view: $written hold paths written to $table"
