# ----------------------------------------------------------------------------
# common.tcl: libraries and constraints for the OpenROAD stages
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(THREADS)

set out     $::env(BUILD)/flow
set reports $out/reports
file mkdir $reports

# A constraint or query that matches nothing stops the stage, where the
# timer would only warn and carry on.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        utl::error FLW 1 "STA-$id $message"
    }
    ::sta::sta_warn_only $id $message
}

# Liberty at one corner, or at several named ones
proc read_libraries {corners} {
    global macro_libs
    if {[llength $corners] > 1} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? "-corner [string tolower $corner]" : ""}]
        foreach lib [concat [cell_libs $corner] $macro_libs] {
            read_liberty {*}$option $lib
        }
    }
}

# The functional SDC, with the scan enable and test mode left free, so that
# shift paths and the clock gates' test enables are timed and repaired too.
# Both switch only between shift and capture at the 100 MHz shift clock, so
# their own paths get eight clk_core periods here, into either clock.
proc read_constraints {} {
    global func_sdc core_period
    read_sdc $func_sdc
    set test_in [get_ports {scan_en test_mode}]
    unset_case_analysis $test_in
    set_max_delay [expr {8 * $core_period}] -from $test_in
}

# Endpoints that no clock and no path delay reaches. check_setup also lists
# those that only a set_max_delay from an asynchronous input bounds, and the
# scan inputs that wait for the chains to be stitched, which drive nothing.
proc check_constrained {} {
    set loose {}
    foreach problem [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        foreach name [lrange $problem 1 end] {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [$pin net] eq "NULL"} continue
            if {$pin eq "NULL" || [get_property $pin slack_max] > 1e20} {
                lappend loose $name
            }
        }
    }
    if {[llength $loose]} {
        utl::error FLW 2 "[llength $loose] unconstrained endpoints: [lrange $loose 0 9]"
    }
}

# Supply pins left off their net, after global_connect
proc check_supply_pins {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        utl::error FLW 3 "[llength $loose] supply pins unconnected: [lrange $loose 0 9]"
    }
}

# Supply resistances from the settings, where the kit's LEF gives none
proc set_supply_resistance {} {
    global sheet_ohms cut_ohms
    set tech [ord::get_db_tech]
    foreach {layer ohms} [concat $sheet_ohms $cut_ohms] {
        [$tech findLayer $layer] setResistance $ohms
    }
}

proc check_grid {args} {
    set_supply_resistance
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}
