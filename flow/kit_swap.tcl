# ----------------------------------------------------------------------------
# kit_swap.tcl: banned instances replaced by allowed cells
# ----------------------------------------------------------------------------

# Sourced by the ECO stage of the kit update, before its repair. A cell of
# the smallest drive takes the next drive up of its family, and an AOI or
# OAI of four or more inputs becomes the AO or OA of the same structure and
# an inverter. New cells stand where the old one stood and are legalized
# with the repair's.

set block [ord::get_db_block]
set db    [ord::get_db]

proc cell_parts {name} {
    if {![regexp {^([A-Z0-9]+?)x(p?)([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|SL|R)$} $name -> family fraction whole part suffix vt]} {
        return {}
    }
    set drive [expr {$fraction eq "p" ? double("0.$whole") : double($whole)}]
    if {$part ne ""} {
        set drive [expr {$drive + double("0.[string range $part 1 end]")}]
    }
    return [list $family$suffix $drive $vt]
}

# Allowed masters by family and Vt, smallest drive first
set allowed [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[dict exists $kit_banned $name]} continue
        set parts [cell_parts $name]
        if {![llength $parts]} continue
        lassign $parts family drive vt
        dict lappend allowed "$family $vt" [list $drive $master]
    }
}
dict for {key masters} $allowed {
    dict set allowed $key [lsort -real -index 0 $masters]
}

proc next_drive {family vt drive} {
    upvar allowed allowed
    if {![dict exists $allowed "$family $vt"]} {
        return NULL
    }
    foreach entry [dict get $allowed "$family $vt"] {
        if {[lindex $entry 0] > $drive} {
            return [lindex $entry 1]
        }
    }
    return NULL
}

proc at_least {family vt drive} {
    upvar allowed allowed
    if {![dict exists $allowed "$family $vt"]} {
        return NULL
    }
    foreach entry [dict get $allowed "$family $vt"] {
        if {[lindex $entry 0] >= $drive} {
            return [lindex $entry 1]
        }
    }
    return [lindex [dict get $allowed "$family $vt"] end 1]
}

# ============================================================================
# Replacement
# ============================================================================

set swapped  [dict create]
set split    [dict create]
set banned   {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $kit_banned $name]} {
        lappend banned $inst
    }
}

foreach inst $banned {
    set old  [$inst getMaster]
    set name [$old getName]
    lassign [cell_parts $name] family drive vt
    set rule [dict get $kit_banned $name]

    if {$rule ne "aoi_oai"} {
        # An SLVT register takes its LVT twin, any other the next drive up.
        if {$rule eq "slvt_sequential"} {
            set new [$db findMaster [regsub {_SL$} $name _L]]
        } else {
            set new [next_drive $family $vt $drive]
        }
        if {$new eq "NULL" || $new eq ""} {
            utl::error FLW 130 "no allowed cell in place of $name at [$inst getName]"
        }
        $inst swapMaster $new
        dict incr swapped "$name [$new getName]"
        continue
    }

    # AOI and OAI of four or more inputs: the AO or OA, then an inverter
    regsub {^(AO|OA)I} $family {\1} plain
    set gate     [at_least $plain $vt $drive]
    set inverter [at_least INV $vt 1.0]
    if {$gate eq "NULL" || $inverter eq "NULL"} {
        utl::error FLW 131 "no AO, OA or inverter in place of $name at [$inst getName]"
    }
    set base     [$inst getName]
    lassign [$inst getLocation] x y
    set output   [[$inst findITerm Y] getNet]
    set inputs   {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "Y"} continue
        lappend inputs [$mterm getName] [$term getNet]
    }
    odb::dbInst_destroy $inst

    set first [odb::dbInst_create $block $gate "${base}_kit"]
    set last  [odb::dbInst_create $block $inverter "${base}_kit_inv"]
    set link  [odb::dbNet_create $block "${base}_kit_net"]
    foreach {pin net} $inputs {
        if {$net ne "NULL"} {
            [$first findITerm $pin] connect $net
        }
    }
    [$first findITerm Y] connect $link
    [$last findITerm A] connect $link
    if {$output ne "NULL"} {
        [$last findITerm Y] connect $output
    }
    $first setLocation $x $y
    $last  setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
    $first setPlacementStatus PLACED
    $last  setPlacementStatus PLACED
    dict incr split "$name [$gate getName] [$inverter getName]"
}

# ============================================================================
# Listing
# ============================================================================

set listing [open $reports/kit_swap.txt w]
puts $listing [format "%-28s %-28s %-22s %8s" banned replacement inverter count]
dict for {key count} $swapped {
    lassign $key from to
    puts $listing [format "%-28s %-28s %-22s %8d" $from $to - $count]
}
dict for {key count} $split {
    lassign $key from to inverter
    puts $listing [format "%-28s %-28s %-22s %8d" $from $to $inverter $count]
}
close $listing

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $kit_banned [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    utl::error FLW 132 "$left banned instances left after the swap"
}
utl::info FLW 133 "[llength $banned] banned instances replaced"

# The swap edits the database outside the resizer, and the placement
# estimates that the ECO read before it no longer match the netlist (the
# first kit ECO of the frozen P9 database stopped with EST-0104 at the
# repair). Every net is estimated again, and the start's extraction is read
# again on top, as the ECO did before the swap.
estimate_parasitics -placement
foreach corner {ss tt ff} {
    read_spef -corner $corner $out/$parasitics.spef
}
