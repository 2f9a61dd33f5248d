# ----------------------------------------------------------------------------
# clock_report.tcl: clock insertion delay by clock and gate branch
# ----------------------------------------------------------------------------

source flow/common.tcl

if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set database $::env(REPORT_DB)
set spef     $::env(REPORT_SPEF)
set corner   [string toupper $::env(REPORT_CORNER)]
set table    $::env(REPORT_FILE)
if {$corner ni {SS FF}} {
    utl::error FLW 120 "REPORT_CORNER is $corner, not SS or FF"
}

read_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ============================================================================
# Sinks and their branches
# ============================================================================

# A sink belongs to the clock gate found by walking back from its clock pin
# through single-input cells, or to the clock port where the walk ends.
set branch_of_net [dict create]
set gate_clock_pin [dict create]
proc branch {net} {
    global branch_of_net gate_clock_pin
    set name [$net getName]
    if {[dict exists $branch_of_net $name]} {
        return [dict get $branch_of_net $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        set found [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven $name"}]
    } else {
        set inst [$driver getInst]
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs $term
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set found [string map {\\ ""} [$inst getName]]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getSigType] eq "CLOCK"} {
                    dict set gate_clock_pin $found [$term getName]
                }
            }
        } elseif {[llength $inputs] == 1} {
            set found [branch [[lindex $inputs 0] getNet]]
        } else {
            set found "stopped at [string map {\\ ""} [$inst getName]]"
        }
    }
    dict set branch_of_net $name $found
    return $found
}

set late  [dict create]
set early [dict create]
set macros 0
foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 121 "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival_late  [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival_late] || abs($arrival_late) > 1e9} {
        utl::error FLW 122 "[get_full_name $pin] has no clock arrival"
    }
    set term [sta::sta_to_db_pin $pin]
    set group [branch [$term getNet]]
    if {[[[$term getInst] getMaster] isBlock]} {
        incr macros
    }
    dict lappend late  $clock $arrival_late
    dict lappend early $clock $arrival_early
    dict lappend late  "$clock|$group" $arrival_late
}

# ============================================================================
# Table
# ============================================================================

proc row {channel label gate values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-42s %6d %8s %8.1f %8.1f %8.1f %8.1f" $label [llength $values] \
        $gate $low $mean $high [expr {$high - $low}]]
}

set rule [string repeat - 95]
set channel [open $table w]
puts $channel "Clock insertion delay at register and SRAM clock pins"
puts $channel [format "%-12s %s" database $database]
puts $channel [format "%-12s %s" parasitics $spef]
puts $channel [format "%-12s %s, mode func, rising edge, late arrival with derate" corner $corner]
puts $channel ""
puts $channel [format "%-42s %6s %8s %8s %8s %8s %8s" "clock / branch" sinks "gate ps" "min ps" "mean ps" "max ps" "skew ps"]
puts $channel $rule
foreach clock [lsort [dict keys $early]] {
    row $channel $clock - [dict get $late $clock]
    foreach key [lsort -dictionary [dict keys $late "$clock|*"]] {
        set label [lindex [split $key |] 1]
        set gate -
        if {[dict exists $gate_clock_pin $label]} {
            set pin [sta::find_pin [dict get $gate_clock_pin $label]]
            set gate [format %.1f [get_property $pin arrival_max_rise]]
        }
        if {$label eq $clock} {
            set label "ungated (at $clock)"
        }
        row $channel "  $label" $gate [dict get $late $key]
    }
}
puts $channel $rule
puts $channel "$macros of the sinks are SRAM clock pins. Gate is the arrival at the clock gate's own clock pin."

# ============================================================================
# Cross-check against the timer's own reports
# ============================================================================

# report_clock_latency gives the earliest early and the latest late arrival
# of each clock, which must equal the extremes of the pins above.
sta::redirect_string_begin
report_clock_latency -digits 2
set latency_text [sta::redirect_string_end]

puts $channel ""
puts $channel "Check against report_clock_latency, rise to rise"
puts $channel [format "%-12s %14s %14s %14s %14s" clock "timer min" "pins min" "timer max" "pins max"]
set mismatch 0
foreach clock [lsort [dict keys $early]] {
    set pattern "Clock $clock\nrise -> rise\n.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\n"
    if {![regexp $pattern $latency_text -> timer_low timer_high]} {
        utl::error FLW 123 "report_clock_latency gave no rise latency line for $clock"
    }
    set pins_low  [tcl::mathfunc::min {*}[dict get $early $clock]]
    set pins_high [tcl::mathfunc::max {*}[dict get $late $clock]]
    puts $channel [format "%-12s %14.2f %14.2f %14.2f %14.2f" $clock $timer_low $pins_low $timer_high $pins_high]
    if {abs($timer_low - $pins_low) > 0.01 || abs($timer_high - $pins_high) > 0.01} {
        incr mismatch
    }
}

# The timer's skew is taken over launch and capture pairs, clock-gate pins
# included, late launch against early capture and with reconvergence
# credit, so it is not the spread of one branch and is listed as it comes.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew_text [sta::redirect_string_end]
puts $channel ""
puts $channel "report_clock_skew"
puts $channel [string trimright $skew_text]
close $channel

if {$mismatch} {
    utl::error FLW 124 "$mismatch clocks differ from report_clock_latency, see $table"
}
utl::info FLW 125 "clock report written to $table"
