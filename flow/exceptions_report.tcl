# ----------------------------------------------------------------------------
# exceptions_report.tcl: timing exceptions and the endpoints they cover
# ----------------------------------------------------------------------------

source flow/common.tcl

set database $::env(REPORT_DB)
set mode     $::env(REPORT_MODE)
set table    $::env(REPORT_FILE)
set sdc      constraints/$mode.sdc

read_libraries SS
read_db $database
set ::clock_tree_built 1

# ============================================================================
# Exceptions as the SDC files set them
# ============================================================================

# Each exception command is recorded with its file and line on its way to
# the timer. Lines of the mode's own file run inside read_sdc, which keeps
# its own line count, and lines of the files it sources run in Tcl.
set kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
           set_disable_timing set_clock_groups}
set counted {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis}
set exceptions [dict create]

proc record_exception {command args} {
    global exceptions
    set frame [info frame -1]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
        set file [dict get $frame file]
        set line [dict get $frame line]
    } else {
        set file [sta::sdc_filename]
        set line [sta::sdc_file_line]
    }
    set file [string map [list "[pwd]/" ""] [file normalize $file]]
    dict set exceptions "$file:$line" [dict create command $command file $file line $line arguments $args]

    # The timer reads its own line number from the command text of each
    # frame as a list, so this call must parse as one.
    set call [linsert $args 0 ::sdc_$command]
    uplevel 1 $call
}

foreach command $kinds {
    rename ::$command ::sdc_$command
    interp alias {} ::$command {} record_exception $command
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Endpoints
# ============================================================================

# Endpoints of every path that matches the arguments, timed or not, so an
# exception that removes a check still shows what it covers.
proc endpoints {arguments} {
    set found [dict create]
    set paths [find_timing_paths -unconstrained -path_delay min_max \
        -group_path_count 10000000 -endpoint_path_count 1 {*}$arguments]
    foreach path $paths {
        dict set found [get_full_name [$path pin]] 1
    }
    return [dict keys $found]
}

proc timed_endpoints {} {
    set found [dict create]
    set paths [find_timing_paths -path_delay min_max \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach path $paths {
        dict set found [get_full_name [$path pin]] 1
    }
    return [dict size $found]
}

# Register group of an endpoint: its instance without bit index and cell
# suffix, or the port without its index
proc register_group {name} {
    set parts [split $name /]
    if {[llength $parts] == 1} {
        return [regsub {\[[0-9]+\]$} $name ""]
    }
    set instance [join [lrange $parts 0 end-1] /]
    regsub {\$.*$} $instance "" instance
    regsub {(\[[0-9]+\])+$} $instance "" instance
    return $instance
}

proc ranked {counts limit} {
    set lines {}
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    foreach {group count} [lrange $ranked 0 [expr {2 * $limit - 1}]] {
        lappend lines [format "%8d  %s" $count $group]
    }
    set rest [expr {[dict size $counts] - $limit}]
    if {$rest > 0} {
        set others 0
        foreach {group count} [lrange $ranked [expr {2 * $limit}] end] {
            incr others $count
        }
        lappend lines [format "%8d  %d more" $others $rest]
    }
    return $lines
}

# Register groups, and the units above them where the groups are many
proc group_summary {pins limit} {
    set groups [dict create]
    set units  [dict create]
    foreach pin $pins {
        set group [register_group $pin]
        dict incr groups $group
        dict incr units [lindex [split $group /] 0]
    }
    set lines [ranked $groups $limit]
    if {[dict size $groups] > $limit} {
        lappend lines "  by unit:" {*}[ranked $units 20]
    }
    return $lines
}

# Cell inputs that a case value holds constant, found forward from the port
# through every output that the value also holds
proc constant_inputs {objects} {
    set queue {}
    foreach object $objects {
        lappend queue [sta::find_pin [get_full_name $object]]
    }
    set seen [dict create]
    set count 0
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set pin [lindex $queue $head]
        set others [$pin connected_pin_iterator]
        while {[$others has_next]} {
            set load [$others next]
            set name [get_full_name $load]
            if {[dict exists $seen $name] || [$load is_top_level_port]} continue
            dict set seen $name 1
            if {[get_property $load direction] ne "input"} continue
            if {[sta::pin_sim_logic_value $load] ni {0 1}} continue
            incr count
            set outputs [[$load instance] pin_iterator]
            while {[$outputs has_next]} {
                set output [$outputs next]
                if {[get_property $output direction] eq "output"
                    && [sta::pin_sim_logic_value $output] in {0 1}
                    && ![dict exists $seen [get_full_name $output]]} {
                    dict set seen [get_full_name $output] 1
                    lappend queue $output
                }
            }
            $outputs finish
        }
        $others finish
    }
    return $count
}

# ============================================================================
# Table
# ============================================================================

set rule [string repeat - 100]
set channel [open $table w]
puts $channel "Timing exceptions of $sdc and the files it sources"
puts $channel [format "%-10s %s" database $database]
puts $channel [format "%-10s %s, SS, no parasitics" mode $mode]
puts $channel ""
puts $channel [format "%-3s %-34s %-16s %-34s %9s" "#" "file:line" command arguments endpoints]
puts $channel $rule

set path_count  0
set case_count  0
set covered     [dict create]
set covered_sum 0
set details     {}
set number      0
foreach key [lsort -dictionary [dict keys $exceptions]] {
    set entry     [dict get $exceptions $key]
    set command   [dict get $entry command]
    set arguments [dict get $entry arguments]
    if {$command ni $counted} {
        utl::error FLW 132 "$key: $command is an exception that this report does not count"
    }
    incr number

    set source [open [dict get $entry file]]
    set text [lindex [split [read $source] \n] [expr {[dict get $entry line] - 1}]]
    close $source
    regsub "^\\s*$command\\s*" $text "" text
    regsub {\s*\\$} $text "" text

    if {$command eq "set_case_analysis"} {
        incr case_count
        set count [constant_inputs [lindex $arguments 1]]
    } else {
        incr path_count
        set query {}
        foreach option {-from -rise_from -fall_from -through -rise_through -fall_through
                        -to -rise_to -fall_to} {
            foreach index [lsearch -all -exact $arguments $option] {
                lappend query $option [lindex $arguments [expr {$index + 1}]]
            }
        }
        set pins [endpoints $query]
        if {![llength $pins]} {
            utl::warn FLW 130 "$key matches no endpoint in mode $mode"
        }
        foreach pin $pins {
            dict set covered $pin 1
        }
        set count [llength $pins]
        incr covered_sum $count
        lappend details "$key $command, $count endpoints" {*}[group_summary $pins 8]
    }
    puts $channel [format "%-3d %-34s %-16s %-34s %9d" $number $key $command \
        [string range $text 0 33] $count]
}
puts $channel $rule
puts $channel "A case value counts the cell inputs that it holds constant, a path exception"
puts $channel "the endpoints of every path that it matches, timed or not."
puts $channel ""

# The kit's clock-gate cells lose their clock arc in the timer when SE is
# held at 1, so in shift mode the gated branches have no clock and their
# endpoints are not timed. The count of such clock pins shows the gap.
set stopped 0
foreach pin [sta::all_registers -clock_pins] {
    if {abs([get_property $pin arrival_max_rise]) > 1e20} {
        incr stopped
    }
}
if {$stopped} {
    utl::warn FLW 133 "$stopped register clock pins get no clock arrival in mode $mode"
}
puts $channel [format "%-48s %10d" "timed endpoints" [timed_endpoints]]
puts $channel [format "%-48s %10d" "register clock pins without a clock arrival" $stopped]
puts $channel [format "%-48s %10d" "endpoints under a path exception" [dict size $covered]]
puts $channel [format "%-48s %10d" "endpoints summed over path exceptions" $covered_sum]
puts $channel [format "%-48s %10d" "path exceptions" $path_count]
puts $channel [format "%-48s %10d" "case values" $case_count]
puts $channel ""
puts $channel "Endpoints by register group"
puts $channel $rule
foreach line $details {
    puts $channel $line
}
close $channel
utl::info FLW 131 "exception report written to $table"
