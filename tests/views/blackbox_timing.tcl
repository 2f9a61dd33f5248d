# ----------------------------------------------------------------------------
# blackbox_timing.tcl: abstract and SS model against flat routed timing
# ----------------------------------------------------------------------------

source flow/views_common.tcl
source tests/views/port_slack.tcl

set check $::env(CHECK_DIR)
file mkdir $check

# The model's checks are scalar and its clock latency is taken without the
# input drivers of the SDC, which leaves a few picoseconds against the flat
# paths. The bound is under 1% of the clk_core period and under a third of
# the setup uncertainty, and a lost or shifted arc shows as far more.
set bound 10.0

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# ============================================================================
# Abstract
# ============================================================================

read_lef $tech_lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL abstract: no macro $top in $::env(VIEW_LEF)"
    exit 1
}
if {[$master getType] ne "BLOCK"} {
    fail "abstract: $top is of class [$master getType], not BLOCK"
}
if {![llength [$master getObstructions]]} {
    fail "abstract: $top has no obstruction"
}

set lef_pins {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins $name
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    # The chip's grid lands on the block's top supply straps, which are its
    # supply pins along their whole length (specification, section 12).
    set top_supply [lindex $supply_layers end]
    if {$top_supply ni $layers} {
        fail "abstract: supply pin $name has no shape on $top_supply"
    }
    foreach layer $layers {
        if {$layer ni $supply_layers} {
            fail "abstract: supply pin $name has a shape on $layer, below the supply layers"
        }
    }
    dict set supplies $name [$mterm getSigType]
}
if {[lsort [dict values $supplies]] ne {GROUND POWER}} {
    fail "abstract: supply pins are [dict keys $supplies], not one power and one ground"
}

# Every signal pin of the abstract is a pin of the model and the reverse
set file [open $::env(VIEW_LIBERTY) r]
set text [read $file]
close $file
set model_pins [dict create]
foreach {match name} [regexp -all -inline {\spin\("([^"]+)"\)} $text] {
    if {![dict exists $supplies $name]} {
        dict set model_pins $name 1
    }
}
set only_lef {}
foreach name $lef_pins {
    if {![dict exists $model_pins $name]} {
        lappend only_lef $name
    }
    dict unset model_pins $name
}
set only_model [dict keys $model_pins]
if {[llength $only_lef] || [llength $only_model]} {
    fail "abstract: [llength $only_lef] pins missing in the model ([lrange $only_lef 0 4]),\
        [llength $only_model] missing in the abstract ([lrange $only_model 0 4])"
}
puts "abstract: $top [$master getWidth]x[$master getHeight] dbu, [llength $lef_pins] signal pins,\
    supplies [dict keys $supplies] on [lindex $supply_layers end]"

# ============================================================================
# Black box in a wrapper
# ============================================================================

read_libraries SS
read_liberty $::env(VIEW_LIBERTY)

set buses [dict create]
foreach name $lef_pins {
    set direction [string tolower [[$master findMTerm $name] getIoType]]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    if {[dict exists $buses $name]} {
        set bit [expr {max($bit, [lindex [dict get $buses $name] 1])}]
    }
    dict set buses $name [list $direction $bit]
}
set wrapper [open $check/wrapper.v w]
puts $wrapper "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name port} $buses {
    lassign $port direction bit
    set range [expr {$bit >= 0 ? "\[$bit:0\] " : ""}]
    puts $wrapper "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
puts $wrapper "  $top block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $check/wrapper.v
link_design ${top}_wrapper

# As in the flat run, the budgets count from the clock edge at the ports.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

write_port_slacks $check/blackbox_slacks.txt

# ============================================================================
# Comparison
# ============================================================================

# Port groups by interface. Not compared: the clocks, the supplies, scan
# enable and test mode (held at 0 in func), and the resets, whose settling
# bound ignores clock latency while the model's setup arcs include it.
set groups {
    north_in   {tm_bubble*}
    north_out  {tm_wr_*}
    south_in   {in_valid in_data* cpl_ready}
    south_out  {in_ready cpl_valid cpl_data*}
    reg_in     {reg_req reg_write reg_addr* reg_wdata*}
    reg_out    {reg_ack reg_rdata*}
    scan_in    {scan_in*}
    scan_out   {scan_out*}
}
set skipped {clk_core clk_reg VDD VSS scan_en test_mode rst_core_n rst_reg_n}

proc read_slacks {file_name} {
    set slacks [dict create]
    set file [open $file_name r]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
            puts "FAIL unreadable line in $file_name: $line"
            exit 1
        }
        dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    return $slacks
}
set flat  [read_slacks $::env(FLAT_SLACKS)]
set model [read_slacks $check/blackbox_slacks.txt]

proc port_group {name} {
    global groups
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# The worst of a list of slacks, INF standing for none
proc worst {values} {
    set result INF
    foreach value $values {
        if {$value ne "INF" && ($result eq "INF" || $value < $result)} {
            set result $value
        }
    }
    return $result
}

proc difference {model flat} {
    if {$model eq "INF" || $flat eq "INF"} {
        return "-"
    }
    return [format %.1f [expr {$model - $flat}]]
}

set members [dict create]
foreach name [lsort -dictionary [dict keys $flat]] {
    if {$name in $skipped} continue
    set group [port_group $name]
    if {$group eq ""} {
        fail "ports: $name is in no port group"
        continue
    }
    if {![dict exists $model $name]} {
        fail "$group: $name is missing on the black box"
        continue
    }
    dict lappend members $group $name
}
foreach name [dict keys $model] {
    if {![dict exists $flat $name]} {
        fail "ports: $name is on the black box only"
    }
}

# The model's setup arcs carry no derate, so with the derates of the SDC the
# input groups read optimistic by about 5% of their paths. That difference
# is listed as derated_diff and is not bounded.
puts ""
puts "Setup slack at SS (ps), derates off, port budgets from the clock ports, diff = model - flat"
puts [format "%-10s %6s %6s %10s %10s %8s %10s %-18s %12s" \
    group ports timed flat model diff port_diff worst_port derated_diff]
set largest 0.0
set largest_port ""
dict for {group patterns} $groups {
    if {![dict exists $members $group]} {
        fail "$group: no port"
        continue
    }
    set timed 0
    set spread 0.0
    set spread_port "-"
    set values {flat {} model {} flat_derated {} model_derated {}}
    foreach name [dict get $members $group] {
        lassign [dict get $flat $name]  flat_derated flat_nominal
        lassign [dict get $model $name] model_derated model_nominal
        if {($flat_nominal eq "INF") != ($model_nominal eq "INF")} {
            fail "$group: $name is timed on one side only (flat $flat_nominal, model $model_nominal)"
            continue
        }
        if {$flat_nominal eq "INF"} continue
        incr timed
        dict lappend values flat $flat_nominal
        dict lappend values model $model_nominal
        dict lappend values flat_derated $flat_derated
        dict lappend values model_derated $model_derated
        set port_difference [expr {$model_nominal - $flat_nominal}]
        if {abs($port_difference) >= abs($spread)} {
            set spread $port_difference
            set spread_port $name
        }
        if {abs($port_difference) > $bound} {
            fail "$group: $name differs by [format %.1f $port_difference] ps\
                (flat [format %.1f $flat_nominal], model [format %.1f $model_nominal])"
        }
    }
    if {!$timed} {
        fail "$group: no timed port"
        continue
    }
    set flat_worst  [worst [dict get $values flat]]
    set model_worst [worst [dict get $values model]]
    set derated     [difference [worst [dict get $values model_derated]] [worst [dict get $values flat_derated]]]
    puts [format "%-10s %6d %6d %10.1f %10.1f %8s %10.1f %-18s %12s" \
        $group [llength [dict get $members $group]] $timed $flat_worst $model_worst \
        [difference $model_worst $flat_worst] $spread $spread_port $derated]
    if {abs($spread) >= abs($largest)} {
        set largest $spread
        set largest_port $spread_port
    }
}
puts ""

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "blackbox: %s, %d groups, largest port difference %.1f ps at %s, bound %.1f ps, %d failures" \
    $verdict [dict size $groups] $largest $largest_port $bound $failures]
if {$failures} {
    exit 1
}
