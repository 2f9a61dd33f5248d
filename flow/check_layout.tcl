# ----------------------------------------------------------------------------
# check_layout.tcl: final layout against the floorplan and Vt targets
# ----------------------------------------------------------------------------

source flow/settings.tcl

set final_path  [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$::env(BUILD)/flow/6_final.odb"}]
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(BUILD)/flow/3_place.odb"}]
set pin_order   [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$::env(BUILD)/checks/layout_north_pins.csv"}]
set passed 0
set failed 0

# A check body returns its verdict and detail. One that stops on an error
# fails, so a missing database, file or figure never passes.
proc check {name body} {
    global passed failed
    if {[catch {uplevel #0 $body} verdict]} {
        set verdict [list 0 "cannot run: [lindex [split $verdict \n] 0]"]
    }
    lassign $verdict ok detail
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc open_block {path} {
    if {![file readable $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc database {role} {
    global blocks
    if {![dict exists $blocks $role]} {
        error "no $role database"
    }
    return [dict get $blocks $role]
}

# Bank groups by their SRAMs, each with its logic between the wall and the
# SRAM column, as the floorplan check finds them
proc bank_groups {block} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^[^/]*\\?\[([0-9]+)\\?\]} [$inst getName] -> g]} {
            dict lappend groups $g $inst
        }
    }
    set logic [dict create]
    foreach g [lsort -integer [dict keys $groups]] {
        lassign [lsort -command {apply {{a b} {
            expr {[[$a getBBox] getDY] < [[$b getBBox] getDY] ? 1 : -1}}}} [dict get $groups $g]] wall column
        set wall_box   [$wall getBBox]
        set column_box [$column getBBox]
        if {[$wall_box xMax] <= [$column_box xMin]} {
            dict set logic $g [list [$wall_box xMax] [$column_box xMin]]
        } else {
            dict set logic $g [list [$column_box xMax] [$wall_box xMin]]
        }
    }
    if {![dict size $logic]} {
        error "no bank group SRAMs in [$block getName]"
    }
    return $logic
}

# Standard cells with taps, without fill and decap, plus SRAMs, over the core
proc utilization {block} {
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$area == 0.0 || [$core area] == 0} {
        error "no cells or no core in [$block getName]"
    }
    return [expr {100.0 * $area / [$core area]}]
}

# ============================================================================
# Targets
# ============================================================================

# Utilization and the SLVT share are the specification's, and the flow's own
# SLVT limit may not exceed it. The die aspect is the sign-off goal, read from
# the limits file in its own check.
set target_utilization 52.0
set target_tolerance   1.5
set target_slvt        32.0

# ============================================================================
# Databases
# ============================================================================

set blocks [dict create]
foreach {role path} [list final $final_path placed $placed_path] {
    if {[catch {dict set blocks $role [open_block $path]} message]} {
        puts "$role database: $message"
    }
}

# ============================================================================
# Utilization and outline
# ============================================================================

check utilization {
    set placed_pct [utilization [database placed]]
    set final_pct  [utilization [database final]]
    list [expr {abs($placed_pct - $target_utilization) <= $target_tolerance}] \
        [format "%.2f%% placed (%.0f%% within %.1f points), %.2f%% final after routing" \
            $placed_pct $target_utilization $target_tolerance $final_pct]
}

check die_aspect {
    set limits [open signoff/levuka_tue.limits.toml]
    set text [read $limits]
    close $limits
    if {![regexp {figure = "die_aspect"[^\[]*min = ([0-9.]+)\s+max = ([0-9.]+)} $text -> aspect_min aspect_max]} {
        error "no die_aspect goal in signoff/levuka_tue.limits.toml"
    }

    set block  [database final]
    set die    [$block getDieArea]
    set dbu    [$block getDbUnitsPerMicron]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    list [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
        [format "%.3f x %.3f um, %.4f (%s to %s, long edges north and south)" \
            [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect $aspect_min $aspect_max]
}

# ============================================================================
# Threshold voltage mix
# ============================================================================

check slvt_share {
    set block [database final]
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]
    list [expr {$share <= $target_slvt && $slvt_limit_pct <= $target_slvt}] \
        [format "%.2f%% (%d of %d standard cells without taps, fill and decap; at most %.0f%%, flow limit %.0f%%)" \
            $share $slvt $cells $target_slvt $slvt_limit_pct]
}

# ============================================================================
# Pins
# ============================================================================

# Edge and width of every port, from the pin table of the interface document
check pin_sides {
    set block [database final]
    set count [dict size [bank_groups $block]]
    set document [open doc/interface.rst]
    set section ""
    set previous ""
    set ports [dict create]
    while {[gets $document line] >= 0} {
        if {[string match ===* $previous] && [regexp {^([0-9]+) } $line -> number]} {
            set section $number
        }
        if {$section eq "1" &&
            [regexp {^(north|south|east|west)\s+``(\w+)``\s+(?:in|out)\s+([0-9]*)(G?)\s} $line -> edge port width per_group]} {
            if {$width eq ""} {
                set width 1
            }
            dict set ports $port [list $edge [expr {$per_group eq "G" ? $width * $count : $width}]]
        }
        set previous $line
    }
    close $document
    if {![dict size $ports]} {
        error "no pin table in doc/interface.rst"
    }

    set die   [$block getDieArea]
    set found [dict create]
    set wrong {}
    foreach term [$block getBTerms] {
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        set name [string map {\\ ""} [$term getName]]
        regexp {^(\w+)} $name -> port
        set box [[lindex [$term getBPins] 0] getBBox]
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } else {
            set edge inside
        }
        if {![dict exists $ports $port]} {
            lappend wrong "$name not in the pin table"
            continue
        }
        dict incr found $port
        if {$edge ne [lindex [dict get $ports $port] 0]} {
            lappend wrong "$name $edge"
        }
    }
    dict for {port entry} $ports {
        set pins [expr {[dict exists $found $port] ? [dict get $found $port] : 0}]
        if {$pins != [lindex $entry 1]} {
            lappend wrong "$port has $pins of [lindex $entry 1] pins"
        }
    }
    list [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] wrong: [join [lrange $wrong 0 4] {, }]" \
                                : "[tcl::mathop::+ {*}[dict values $found]] pins of [dict size $ports] ports on their edges, G = $count"}]
}

# Each group's pins above its own logic, groups in bank order west to east
check north_order {
    set block [database final]
    set logic [bank_groups $block]
    set count [dict size $logic]
    set group_bits {tm_bubble 1 tm_wr_valid 1 tm_wr_row 18 tm_wr_be 32 tm_wr_data 256}
    set top [[$block getDieArea] yMax]
    set north [dict create]
    foreach term [$block getBTerms] {
        set box [[lindex [$term getBPins] 0] getBBox]
        if {[$box yMax] != $top ||
            ![regexp {^(tm_\w+)\\?\[([0-9]+)\\?\]} [$term getName] -> port bit]} continue
        dict lappend north [expr {$bit / [dict get $group_bits $port]}] [$box xCenter]
    }
    set dbu [$block getDbUnitsPerMicron]
    set disorder {}
    set last ""
    for {set g 0} {$g < $count} {incr g} {
        if {![dict exists $north $g]} {
            lappend disorder "group $g has no north pin"
            continue
        }
        set xs [lsort -integer [dict get $north $g]]
        lassign [dict get $logic $g] left right
        if {[lindex $xs 0] < $left || [lindex $xs end] > $right} {
            lappend disorder [format "group %d pins %.3f to %.3f um outside its logic %.3f to %.3f um" $g \
                [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}] \
                [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
        }
        if {$last ne "" && [lindex $xs 0] <= $last} {
            lappend disorder "group $g reaches west of group [expr {$g - 1}]"
        }
        set last [lindex $xs end]
    }
    if {[dict size $north] != $count} {
        lappend disorder "north pins of [dict size $north] groups for $count SRAM groups"
    }
    list [expr {![llength $disorder]}] \
        [expr {[llength $disorder] ? [join $disorder ", "] \
                                   : "$count groups in bank order west to east, each above its own logic"}]
}

# The pin order file that the generator writes from this database
check pin_order {
    database final
    file delete $pin_order
    set ::env(FINAL_DB)  $final_path
    set ::env(PIN_ORDER) $pin_order
    exec -ignorestderr openroad -exit -no_init -threads 1 flow/pin_order.tcl
    set file [open $pin_order]
    set written [split [string trimright [read $file] \n] \n]
    close $file
    set file [open doc/north_pins.csv]
    set committed [split [string trimright [read $file] \n] \n]
    close $file
    set differ {}
    for {set line 0} {$line < max([llength $written], [llength $committed])} {incr line} {
        if {[lindex $written $line] ne [lindex $committed $line]} {
            lappend differ $line
        }
    }
    set first [lindex $differ 0]
    list [expr {![llength $differ]}] \
        [expr {[llength $differ] ? "[llength $differ] lines differ from doc/north_pins.csv, first line [expr {$first + 1}]\
                                    (written '[lindex $written $first]', committed '[lindex $committed $first]')" \
                                 : "doc/north_pins.csv equals the file written, [expr {[llength $written] - 2}] pins"}]
}

puts "layout: $passed passed, $failed failed"
exit [expr {$failed > 0}]
