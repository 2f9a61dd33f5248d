# ----------------------------------------------------------------------------
# final.tcl: fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/common.tcl

if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set start [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "6_eco"}]
set stage [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "6_final"}]

read_libraries {SS FF}
read_db $out/$start.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

# The legalizer keeps LVT and SLVT cells apart by implant, so the rows that
# hold SLVT cells take the SLVT twins of the fillers.
set fillers {}
foreach master $fill_cells {
    lappend fillers $master [regsub {_L$} $master _SL]
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

# ============================================================================
# Final views
# ============================================================================

set physical {}
foreach master [concat $fillers $tap_cell] {
    lappend physical $master
}
write_verilog -remove_cells $physical $out/$stage.v

# Synthesis split the buses into escaped bit names. Without the escapes the
# ports read back as the RTL's buses, which the sign-off simulations of the
# final netlist need. The netlist above keeps the bit names. The timer of
# this session still holds the old port names and crashes if asked, so the
# extracted timing is reported by the ECO stage and by sign-off.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    set name [string map {\\ ""} [$term getName]]
    if {$name eq [$term getName]} continue
    set net [$term getNet]
    if {$net ne "NULL" && [$net getName] eq [$term getName]} {
        $net rename $name
    }
    $term rename $name
}

# Written before extraction, which drops the router's patches
write_db $out/$stage.odb
write_def $out/$stage.def
