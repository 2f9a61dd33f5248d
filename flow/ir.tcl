# ----------------------------------------------------------------------------
# ir.tcl: static drop of each rail on a placed or routed database
# ----------------------------------------------------------------------------

source flow/common.tcl

set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$out/3_place.odb"}]
set tag      [file rootname [file tail $database]]

read_libraries TT
read_db $database
read_constraints
set block [ord::get_db_block]
set_supply_resistance

# ============================================================================
# Trial grid
# ============================================================================

# A grid under trial replaces the database's own, so that grids can be
# compared on one placement.
if {[info exists ::env(IR_REGRID)] && $::env(IR_REGRID)} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        }
    }
    if {[info exists ::env(IR_GRID)]} {
        source $::env(IR_GRID)
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    source flow/pdn_grid.tcl
    set tag ${tag}_[expr {[info exists ::env(IR_GRID)] ? [file rootname [file tail $::env(IR_GRID)]] : "regrid"}]
}

# ============================================================================
# Power
# ============================================================================

# Cell power from a sign-off run's per-instance table where one is given,
# else from the timer at the input activity below. Each SRAM adds the
# specification's figure to its Liberty power, as sign-off does.
set scene [sta::cmd_scene]
set given {}
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
    set file [open $::env(IR_POWER)]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set given [lindex $fields 0] [lindex $fields end]
    }
    close $file
} else {
    set_power_activity -input -activity 0.2
}
set matched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    if {[dict exists $given $name]} {
        set watts [dict get $given $name]
        incr matched
    } elseif {[dict exists $sram_power_mw $master]} {
        set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] end]
    } else {
        continue
    }
    if {[dict exists $sram_power_mw $master]} {
        set watts [expr {$watts + [dict get $sram_power_mw $master] * 1e-3}]
    }
    psm::set_inst_power $inst $scene $watts
}

# ============================================================================
# Drop analysis
# ============================================================================

set report [open $reports/ir_$tag.txt w]
puts $report [format "%-6s %10s %10s %14s %s" rail drop_mv drop_pct worst_at_um source]
foreach {name volts} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $name -voltage $volts
}
foreach {name volts} {VDD 0.7 VSS 0.0} {
    set csv $reports/ir_${tag}_$name.csv
    analyze_power_grid -net $name -voltage_file $csv
    set file [open $csv]
    gets $file
    set worst 0.0
    set where {}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields 5] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 3],[lindex $fields 4] [lindex $fields 0]"
        }
    }
    close $file
    file delete $csv
    set source [expr {[dict size $given] ? "table ($matched cells)" : "timer"}]
    puts $report [format "%-6s %10.2f %10.2f %s %s" $name [expr {$worst * 1e3}] \
        [expr {$worst / 0.7 * 100}] $where $source]
}
close $report
puts [exec cat $reports/ir_$tag.txt]
