# ----------------------------------------------------------------------------
# unit_cells.tcl: placed cells and cell area by unit
# ----------------------------------------------------------------------------

set database $::env(REPORT_DB)
set table    $::env(REPORT_FILE)

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# ============================================================================
# Classes
# ============================================================================

# Cells that the flow inserts carry its own names at any level of the
# hierarchy, so the leaf name decides before the unit does.
set inserted {
    {clock tree}      {^(clkbuf_|clkload[0-9]|clkslew_|delaybuf_)}
    {hold buffers}    {^hold[0-9]+$}
    {port buffers}    {^(input|output)[0-9]+$}
    {repair buffers}  {^(rebuffer|split|place|wire|load_slew|max_length|fanout)[0-9]+$}
}

proc class_of {inst} {
    global inserted
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        return SRAMs
    }
    switch -- $type {
        CORE_SPACER  { return fill }
        CORE_WELLTAP -
        ENDCAP       -
        ENDCAP_PRE   -
        ENDCAP_POST  { return taps }
        CORE_TIEHIGH -
        CORE_TIELOW  { return ties }
    }

    # Escaped slashes belong to flat names, not to the hierarchy
    set path [split [string map {\\/ |} [string map {\\[ [ \\] ]} [$inst getName]]] /]
    set leaf [lindex $path end]
    foreach {class pattern} $inserted {
        if {[regexp $pattern $leaf]} {
            return $class
        }
    }
    if {[llength $path] == 1} {
        return "top level"
    }
    set unit [lindex $path 0]
    if {[regexp {^group\[[0-9]+\]} $unit]} {
        set part [lindex $path 1]
        if {[llength $path] == 2} {
            set part {group level}
        } elseif {[llength $path] > 3} {
            append part /[lindex $path 2]
        }
        return "$unit:$part"
    }
    if {$unit in {core_reset reg_reset}} {
        return "reset synchronizers"
    }
    return $unit
}

# ============================================================================
# Count
# ============================================================================

set cells  [dict create]
set area   [dict create]
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set key [class_of $inst]
    set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict incr cells $key
    if {![dict exists $area $key]} {
        dict set area $key 0.0
    }
    dict set area $key [expr {[dict get $area $key] + $size}]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr placed
    }
}

# ============================================================================
# Table
# ============================================================================

set rule [string repeat - 86]
set channel [open $table w]
puts $channel "Placed cells and cell area by unit"
puts $channel [format "%-10s %s" database $database]
puts $channel ""

proc sum {dictionary keys} {
    set total 0
    foreach key $keys {
        if {[dict exists $dictionary $key]} {
            set total [expr {$total + [dict get $dictionary $key]}]
        }
    }
    return $total
}

# Bank groups by part, one column for each group
set groups {}
set parts  {}
foreach key [dict keys $cells] {
    if {[regexp {^(.*):(.*)$} $key -> group part]} {
        lappend groups $group
        lappend parts  $part
    }
}
set groups [lsort -dictionary -unique $groups]
set parts  [lsort -dictionary -unique $parts]

proc matrix {channel title values number} {
    global groups parts rule
    set line [format "%-28s" $title]
    foreach group $groups {
        append line [format " %9s" [regsub {\.bank_group$} $group ""]]
    }
    puts $channel "$line [format %10s total]"
    puts $channel $rule
    foreach part [concat $parts total] {
        if {$part eq "total"} {
            puts $channel $rule
        }
        set line [format "%-28s" $part]
        set all {}
        foreach group $groups {
            set keys {}
            foreach other [expr {$part eq "total" ? $parts : [list $part]}] {
                lappend keys $group:$other
            }
            lappend all {*}$keys
            append line " [format $number [sum $values $keys]]"
        }
        puts $channel "$line [format %10s [format $number [sum $values $all]]]"
    }
    puts $channel ""
}

matrix $channel "bank group cells" $cells %9d
matrix $channel "bank group area (um2)" $area %9.1f

# Units of the hub and the register strip, then inserted cells
set group_keys {}
foreach group $groups {
    foreach part $parts {
        lappend group_keys $group:$part
    }
}
set listed $group_keys
puts $channel [format "%-40s %10s %16s" unit cells "cell area (um2)"]
puts $channel $rule
puts $channel [format "%-40s %10d %16.1f" "bank groups ([llength $groups])" \
    [sum $cells $group_keys] [sum $area $group_keys]]
set classes {{top level} {clock tree} {hold buffers} {port buffers} {repair buffers} ties taps fill SRAMs}
set units {}
foreach key [dict keys $cells] {
    if {![string match *:* $key] && $key ni $classes} {
        lappend units $key
    }
}
foreach key [concat [lsort -dictionary $units] [lrange $classes 0 5]] {
    lappend listed $key
    puts $channel [format "%-40s %10d %16.1f" $key [sum $cells [list $key]] [sum $area [list $key]]]
}
puts $channel $rule
set counted [sum $cells $listed]
puts $channel [format "%-40s %10d %16.1f" "placed standard cells" $counted [sum $area $listed]]
foreach key {taps SRAMs} {
    puts $channel [format "%-40s %10d %16.1f" $key [sum $cells [list $key]] [sum $area [list $key]]]
}
lappend listed taps SRAMs
puts $channel [format "%-40s %10d %16.1f" "with taps and SRAMs" [sum $cells $listed] [sum $area $listed]]
puts $channel [format "%-40s %10d %16.1f" "fill (not counted)" [sum $cells {fill}] [sum $area {fill}]]
close $channel

# Every instance must land in one listed row.
lappend listed fill
set total [llength [$block getInsts]]
if {$counted != $placed || [sum $cells $listed] != $total} {
    utl::error FLW 140 "unit rows hold $counted of $placed placed cells and [sum $cells $listed] of $total instances"
}
utl::info FLW 141 "unit table written to $table: $counted placed standard cells"
