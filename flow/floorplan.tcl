# ----------------------------------------------------------------------------
# floorplan.tcl: outline, SRAM walls, pins and taps
# ----------------------------------------------------------------------------

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries SS
read_verilog $out/1_synth.v
link_design $top
read_constraints
check_constrained

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Each bank group is the first level of its SRAMs' hierarchy (group[g]),
# every cell under it counts to that group, and every other cell to the hub.
set srams       {}
set prefixes    [dict create]
set group_srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        regexp {^([^/]*\\?\[([0-9]+)\\?\][^/]*)/} [$inst getName] -> prefix g
        dict set prefixes $prefix $g
        dict lappend group_srams $g $inst
    }
}
set groups [dict size $prefixes]
if {[llength $srams] != 3 * $groups} {
    utl::error FLW 10 "[llength $srams] SRAMs for $groups bank groups"
}

set sram_area  0.0
set cell_area  0.0
set group_area [dict create hub 0.0]
for {set g 0} {$g < $groups} {incr g} {
    dict set group_area $g 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set first  [lindex [split [$inst getName] /] 0]
    set group  [expr {[dict exists $prefixes $first] ? [dict get $prefixes $first] : "hub"}]
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die of aspect a and margin m around a core of area A:
# (a h - 2m)(h - 2m) = A, solved for the die height h.
set core_area [expr {($placed_growth * $cell_area + $sram_area) / ($utilization / 100.0)}]
set a $die_aspect
set m $core_margin
set h [expr {(2*$m*($a + 1) + sqrt(pow(2*$m*($a + 1), 2) - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]

# Rows (0.27 um) and the M4 tracks of the SRAM pins (0.048 um) meet every
# 2.16 um, so the core height is the nearest multiple of that.
set core_height [expr {round(($h - 2*$m) / 2.16) * 2.16}]
set die_height  [expr {$core_height + 2*$m}]
set die_width   [expr {round($a * $die_height * 1000) / 1000.0}]
set core_width  [expr {$die_width - 2*$m}]

set outline [open $reports/floorplan_outline.txt w]
puts $outline [format "cell_area_um2      %10.1f" $cell_area]
puts $outline [format "placed_growth      %10.3f" $placed_growth]
puts $outline [format "sram_area_um2      %10.1f" $sram_area]
puts $outline [format "core_area_um2      %10.1f" [expr {$core_width * $core_height}]]
puts $outline [format "die_um             %10.3f x %.3f" $die_width $die_height]
puts $outline [format "core_um            %10.3f x %.3f" $core_width $core_height]
close $outline

if {$core_height < $min_core_height} {
    utl::error FLW 11 [format "core height %.2f um is under %.1f um: choose another number of groups" \
        $core_height $min_core_height]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Group slices
# ============================================================================

# From west to east: the clk_reg strip, groups 0 to G/2-1, the hub, groups
# G/2 to G-1. Each slice is as wide as its share of the cell and SRAM area.
# The strip behind wall 0 is wide enough for its rows, cut back by the halo
# and rounded to sites, to stay over the least row width that gets a tap.
set reg_strip   [expr {ceil(($row_min_width + 2 * $sram_halo) / 0.054) * 0.054}]
set core_left   $m
set core_top    [expr {$m + $core_height}]
set total_area  [expr {$cell_area + $sram_area}]
set spread      [expr {$core_width - $reg_strip}]
set west_groups [expr {$groups / 2}]

set x [expr {$core_left + $reg_strip}]
set slices {}
for {set g 0} {$g < $groups} {incr g} {
    if {$g == $west_groups} {
        set hub_width [expr {$spread * [dict get $group_area hub] / $total_area}]
        set hub [list $x [expr {$x + $hub_width}]]
        set x [expr {$x + $hub_width}]
    }
    set width [expr {$spread * [dict get $group_area $g] / $total_area}]
    set right [expr {round(($x + $width) / 0.054) * 0.054}]
    if {$g == $groups - 1} {
        set right [expr {$core_left + $core_width}]
    }
    lappend slices [list $x $right]
    set x $right
}

# ============================================================================
# SRAMs
# ============================================================================

# In each group, by height: the wall (256x128), then the column's 256x64 and
# 64x21. Walls and columns stand flush with the north edge, the 64x21 under
# the 256x64, all with pins toward the group's logic. The 64x21 sits against
# the column's back so that the rows beside it open onto the logic. West
# groups face east (MY) and east groups west (R0), so neighbouring groups'
# SRAMs meet back to back.
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc size {inst} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set logic {}
for {set g 0} {$g < $groups} {incr g} {
    set stack [lsort -command {apply {{a b} {
        expr {[lindex [size $a] 1] < [lindex [size $b] 1] ? 1 : -1}}}} [dict get $group_srams $g]]
    lassign $stack wall column base
    lassign [size $wall]   wall_width   wall_height
    lassign [size $column] column_width column_height
    lassign [size $base]   base_width   base_height
    lassign [lindex $slices $g] left right
    set base_y [expr {floor(($core_top - $column_height - $base_height) / 0.048) * 0.048}]
    if {$g < $west_groups} {
        place_sram $wall   $left                          [expr {$core_top - $wall_height}]   MY
        place_sram $column [expr {$right - $column_width}] [expr {$core_top - $column_height}] R0
        place_sram $base   [expr {$right - $base_width}]   $base_y                              R0
        dict set logic $g [list [expr {$left + $wall_width}] [expr {$right - $column_width}]]
    } else {
        place_sram $column $left                          [expr {$core_top - $column_height}] MY
        place_sram $base   $left                          $base_y                              MY
        place_sram $wall   [expr {$right - $wall_width}]  [expr {$core_top - $wall_height}]   R0
        dict set logic $g [list [expr {$left + $column_width}] [expr {$right - $wall_width}]]
    }
}

# Every SRAM inside the core and clear of the others
set core [$block getCoreArea]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 12 "[$inst getName] lies outside the core"
    }
    foreach other $srams {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            utl::error FLW 13 "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ============================================================================
# Rows and taps
# ============================================================================

# Row pieces under 14 um would get no tap, so the row cutter drops them.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo \
    -row_min_width $row_min_width

# ============================================================================
# Pins
# ============================================================================

# North: each group's write port and bubble notice above its logic, in bank
# order from west to east
for {set g 0} {$g < $groups} {incr g} {
    set names [list "tm_bubble\[$g\]" "tm_wr_valid\[$g\]"]
    foreach {port width} {tm_wr_row 18 tm_wr_be 32 tm_wr_data 256} {
        for {set bit [expr {$g * $width}]} {$bit < ($g + 1) * $width} {incr bit} {
            lappend names "$port\[$bit\]"
        }
    }
    lassign [dict get $logic $g] left right
    set centre [expr {($left + $right) / 2}]
    set half [expr {max($right - $left - 2 * $sram_halo, [llength $names] * $pin_pitch_ns) / 2}]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - $half}] [expr {$centre + $half}]] \
        -pin_names $names -group -order
}

# South: ingest and completion below the hub
set names {}
foreach port [get_ports {in_valid in_ready in_data* cpl_valid cpl_ready cpl_data*}] {
    lappend names [get_full_name $port]
}
lassign $hub left right
set centre [expr {($left + $right) / 2}]
set half [expr {max($right - $left, [llength $names] * $pin_pitch_ns) / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - $half}] [expr {$centre + $half}]] \
    -pin_names $names

# West: register port, clocks, resets, scan and test
set names {}
foreach port [get_ports {reg_* clk_core clk_reg rst_core_n rst_reg_n scan_* test_mode}] {
    lappend names [get_full_name $port]
}
set_io_pin_constraint -region left:* -pin_names $names

place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks

# North pin order, west to east
set north {}
foreach term [$block getBTerms] {
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box yMax] == [[$block getDieArea] yMax]} {
        lappend north [list [expr {[$box xCenter] / double($dbu)}] [string map {\\ ""} [$term getName]]]
    }
}
set order [open $reports/north_pins.txt w]
foreach pin [lsort -real -index 0 $north] {
    puts $order [format "%10.3f  %s" {*}$pin]
}
close $order

# ============================================================================
# Scan flops
# ============================================================================

source flow/scan_swap.tcl

# ============================================================================
# clk_reg strip
# ============================================================================

# The clk_reg port is fenced behind wall 0, next to its west pins. Its cells
# are those under any first hierarchy level that holds a clk_reg register.
# The fence is drawn after the swap, which builds every flop anew.
set domain {}
foreach pin [[$block findNet clk_reg] getITerms] {
    dict set domain [lindex [split [[$pin getInst] getName] /] 0] 1
}
set fence [odb::dbRegion_create $block clk_reg_strip]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [$core xMin] [$core yMin] [expr {round(($core_left + $reg_strip) * $dbu)}] [$core yMax]
set port [odb::dbGroup_create $fence clk_reg_port]
foreach inst [$block getInsts] {
    if {[dict exists $domain [lindex [split [$inst getName] /] 0]]} {
        $port addInst $inst
    }
}

write_db $out/2_floorplan.odb
