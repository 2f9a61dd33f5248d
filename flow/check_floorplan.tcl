# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed design against the floorplan targets
# ----------------------------------------------------------------------------

source flow/settings.tcl

set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(BUILD)/flow/3_place.odb"}]
read_db $database

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ============================================================================
# Targets
# ============================================================================

# Utilization and the least core height are the specification's; the die
# aspect, routing layers and supply layers come from the sign-off limits.
set target_utilization 52.0
set target_tolerance   1.5
set target_height      90.0

set limits [open signoff/levuka_tue.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
regexp {figure = "die_aspect"[^\[]*min = ([0-9.]+)\s+max = ([0-9.]+)} $text -> aspect_min aspect_max

result flow_targets [expr {$utilization == $target_utilization && $min_core_height >= $target_height &&
                           $die_aspect >= $aspect_min && $die_aspect <= $aspect_max}] \
    "settings: utilization $utilization%, aspect $die_aspect, core height at least $min_core_height um"

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect [expr {double([$die dx]) / [$die dy]}]
result die_aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "%.3f x %.3f um, %.3f (%.2f to %.2f, long edges north and south)" \
        [um [$die dx]] [um [$die dy]] $aspect $aspect_min $aspect_max]

set cell_area 0.0
set srams     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend srams $inst
    }
}
set used [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
result utilization [expr {abs($used - $target_utilization) <= $target_tolerance}] \
    [format "%.2f%% of the core (%.0f%% within %.1f points)" $used $target_utilization $target_tolerance]

set tallest 0
foreach inst $srams {
    set tallest [expr {max($tallest, [[$inst getBBox] getDY])}]
}
set needed [expr {max($target_height, [um $tallest] + $sram_halo)}]
result core_height [expr {[um [$core dy]] >= $needed}] \
    [format "%.2f um (at least %.2f um)" [um [$core dy]] $needed]

# ============================================================================
# SRAMs
# ============================================================================

# Group of each SRAM from its hierarchy, and each group's logic between its
# wall and its column
set groups [dict create]
foreach inst $srams {
    regexp {^[^/]*\\?\[([0-9]+)\\?\]} [$inst getName] -> g
    dict lappend groups $g $inst
}
set count [dict size $groups]
result sram_count [expr {[llength $srams] == 3 * $count}] "[llength $srams] SRAMs in $count groups"

# Per group, tallest first: the wall, the column's 256x64 and its 64x21
set spans [dict create]
set flush {}
for {set g 0} {$g < $count} {incr g} {
    set stack [lsort -command {apply {{a b} {
        expr {[[$a getBBox] getDY] < [[$b getBBox] getDY] ? 1 : -1}}}} [dict get $groups $g]]
    lassign $stack wall column base
    set wall_box   [$wall getBBox]
    set column_box [$column getBBox]
    if {[$wall_box xMax] <= [$column_box xMin]} {
        set logic [list [$wall_box xMax] [$column_box xMin]]
    } else {
        set logic [list [$column_box xMax] [$wall_box xMin]]
    }
    set left  [tcl::mathfunc::min [$wall_box xMin] [$column_box xMin] [[$base getBBox] xMin]]
    set right [tcl::mathfunc::max [$wall_box xMax] [$column_box xMax] [[$base getBBox] xMax]]
    dict set spans $g [list $left {*}$logic $right]
    foreach inst [list $wall $column] {
        if {[[$inst getBBox] yMax] != [$core yMax]} {
            lappend flush [$inst getName]
        }
    }
}

set facing {}
foreach inst $srams {
    regexp {^[^/]*\\?\[([0-9]+)\\?\]} [$inst getName] -> g
    lassign [dict get $spans $g] left logic_left logic_right right
    set logic  [expr {($logic_left + $logic_right) / 2}]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set pins_west [expr {$orient eq "R0"}]
    if {$orient ni {R0 MY} || ($pins_west && $logic > [$box xMin]) || (!$pins_west && $logic < [$box xMax])} {
        lappend facing "[$inst getName] $orient"
    }
}
result sram_orientation [expr {![llength $facing]}] \
    [expr {[llength $facing] ? "pins away from the logic: $facing" : "every SRAM faces its group's logic"}]
result sram_north_edge [expr {![llength $flush]}] \
    [expr {[llength $flush] ? "off the north core edge: $flush" : "walls and 256x64 SRAMs flush with the north core edge"}]

set hub_west [expr {$count / 2 - 1}]
set apart {}
for {set g 0} {$g < $count - 1} {incr g} {
    if {$g == $hub_west} continue
    if {[lindex [dict get $spans $g] 3] != [lindex [dict get $spans [expr {$g + 1}]] 0]} {
        lappend apart "$g-[expr {$g + 1}]"
    }
}
result columns_abut [expr {![llength $apart]}] \
    [expr {[llength $apart] ? "groups not back to back: $apart" : "neighbouring groups' SRAMs meet back to back"}]

set overlaps {}
foreach inst $srams {
    set box [$inst getBBox]
    foreach other $srams {
        set them [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend overlaps [$inst getName]
        }
    }
}
result sram_overlap [expr {![llength $overlaps]}] \
    [expr {[llength $overlaps] ? "overlapping: $overlaps" : "no SRAM overlaps another"}]

# The clk_reg registers behind the westmost SRAM
set west_edge [[[lindex $srams 0] getBBox] xMin]
foreach inst $srams {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
}
set strays {}
set sinks [[$block findNet clk_reg] getITerms]
foreach pin $sinks {
    if {[[[$pin getInst] getBBox] xMax] > $west_edge} {
        lappend strays [[$pin getInst] getName]
    }
}
result reg_strip [expr {[llength $sinks] && ![llength $strays]}] \
    [expr {[llength $strays] ? "[llength $strays] of [llength $sinks] clk_reg registers east of wall 0: [lrange $strays 0 4]" \
                             : "[llength $sinks] clk_reg registers west of wall 0"}]

# ============================================================================
# Keep-outs and taps
# ============================================================================

# No row and no cell within the halo of an SRAM
set halo [expr {round($sram_halo * $dbu) - 1}]
set intruders {}
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            lappend intruders [$row getName]
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set area [$cell getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            lappend intruders [$cell getName]
        }
    }
}
result keep_out [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] rows or cells in SRAM halos: [lrange $intruders 0 4]" \
                                : "no row or cell within $sram_halo um of an SRAM"}]

set taps [dict create]
foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$cell getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}
set bare {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found || [um [$box dx]] < $row_min_width} {
        lappend bare [$row getName]
    }
}
result row_taps [expr {![llength $bare]}] \
    [expr {[llength $bare] ? "[llength $bare] rows short or without a tap: [lrange $bare 0 4]" \
                           : "[llength [$block getRows]] rows, each at least $row_min_width um with a tap"}]

# ============================================================================
# Pins
# ============================================================================

proc side {pin} {
    global die
    set box [lindex [$pin getBoxes] 0]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set wrong {}
set north [dict create]
set south {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pin  [lindex [$term getBPins] 0]
    set edge [side $pin]
    set box  [lindex [$pin getBoxes] 0]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    switch -glob $name {
        tm_* {
            set want north
            regexp {^(tm_\w+)\\?\[([0-9]+)\\?\]} $name -> port bit
            set width [dict get {tm_bubble 1 tm_wr_valid 1 tm_wr_row 18 tm_wr_be 32 tm_wr_data 256} $port]
            dict lappend north [expr {$bit / $width}] $x
        }
        in_* - cpl_* {
            set want south
            lappend south $x
        }
        default {
            set want west
        }
    }
    if {$edge ne $want} {
        lappend wrong "$name $edge"
    }
}
result pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins on the wrong edge: [lrange $wrong 0 4]" \
                            : "north write ports, south ingest and completion, west for the rest"}]

# North pins over their own group, in bank order from west to east
set disorder {}
for {set g 0} {$g < $count} {incr g} {
    set xs [lsort -integer [dict get $north $g]]
    lassign [dict get $spans $g] left logic_left logic_right right
    if {[lindex $xs 0] < $left || [lindex $xs end] > $right} {
        lappend disorder "group $g outside its slice"
    }
    if {$g > 0 && [lindex $xs 0] <= $last} {
        lappend disorder "group $g west of group [expr {$g - 1}]"
    }
    set last [lindex $xs end]
}
result north_order [expr {![llength $disorder]}] \
    [expr {[llength $disorder] ? [join $disorder ", "] : "$count groups in bank order, each above its slice"}]

set hub_left  [lindex [dict get $spans $hub_west] 3]
set hub_right [lindex [dict get $spans [expr {$hub_west + 1}]] 0]
set centre    [expr {[tcl::mathop::+ {*}$south] / [llength $south]}]
result south_hub [expr {$centre > $hub_left && $centre < $hub_right}] \
    [format "ingest and completion pins centred at %.1f um, hub %.1f to %.1f um" \
        [um $centre] [um $hub_left] [um $hub_right]]

# ============================================================================
# Layers
# ============================================================================

result flow_layers [expr {$min_signal eq "M2" && $max_signal eq $top_layer && $max_clock eq $top_layer &&
                          [lindex $supply_layers end] eq $top_supply_layer}] \
    "signals $min_signal to $max_signal, clocks $min_clock to $max_clock, supply $supply_layers"

set layers {}
foreach term [$block getBTerms] {
    set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply != ($layer in $supply_layers)} {
                lappend layers "[$term getName] $layer"
            }
        }
    }
}
foreach name {VDD VSS} {
    set top {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend top [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer $supply_layers {
        if {$layer ni $top} {
            lappend layers "$name has no $layer strap"
        }
    }
}
result pin_layers [expr {![llength $layers]}] \
    [expr {[llength $layers] ? "[llength $layers] faults: [lrange $layers 0 4]" \
                             : "supply pins and top straps on $supply_layers, signal pins below"}]

# ============================================================================
# Scan flops
# ============================================================================

# A flop with an asynchronous clear counts as a scan flop when its own scan
# multiplexer (flow/scan_swap.tcl) drives its D and selects on scan_en,
# through the port's input buffers.
proc from_port {net port} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [expr {[$term getName] eq $port}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set plain {}
foreach cell [$block getInsts] {
    set master [[$cell getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        set mux [$block findInst "[$cell getName]_scan_mux"]
        if {$mux eq "NULL" || ![from_port [[$mux findITerm A1] getNet] scan_en]
            || [[$mux findITerm Y] getNet] ne [[$cell findITerm D] getNet]} {
            lappend plain [$cell getName]
        }
    } elseif {[string match DFF* $master] || ([string match SDFH* $master] && [[$cell findITerm SE] getNet] eq "NULL")} {
        lappend plain [$cell getName]
    }
}
result scan_flops [expr {![llength $plain]}] \
    [expr {[llength $plain] ? "[llength $plain] flops without scan: [lrange $plain 0 4]" \
                            : "every flop is a scan flop on scan_en"}]

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
