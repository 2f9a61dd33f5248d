# ----------------------------------------------------------------------------
# port_slack.tcl: worst setup slack at each port
# ----------------------------------------------------------------------------

# Worst path from an input port or to an output port, INF where none is
# timed. Pin slack is not used, because an input without loads reads minus
# its input delay there.
proc port_slack {port} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    }
    set slack INF
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "INF" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# One line a port: name, slack with the derates of the SDC, slack without
proc write_port_slacks {file_name} {
    set ports [get_ports *]
    set derated [dict create]
    foreach port $ports {
        dict set derated [get_full_name $port] [port_slack $port]
    }
    unset_timing_derate
    set file [open $file_name w]
    foreach port $ports {
        set name [get_full_name $port]
        puts $file "$name [dict get $derated $name] [port_slack $port]"
    }
    close $file
}
