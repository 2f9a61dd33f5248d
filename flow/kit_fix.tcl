# ----------------------------------------------------------------------------
# kit_fix.tcl: fix stage of the kit ECO
# ----------------------------------------------------------------------------

# The fix stage marks the dont-use list after reading the updated Liberty,
# which no longer holds the banned cells, and set_dont_use stops on a cell it
# cannot find. A cell missing from the Liberty cannot be chosen anyway, so
# only the cells found are marked.
rename set_dont_use flow_set_dont_use
proc set_dont_use {cells} {
    set found {}
    foreach cell $cells {
        if {[llength [get_lib_cells -quiet $cell]]} {
            lappend found $cell
        }
    }
    utl::info FLW 140 "[expr {[llength $cells] - [llength $found]}] dont-use cells are not in the updated Liberty"
    flow_set_dont_use $found
}

source flow/fix.tcl
