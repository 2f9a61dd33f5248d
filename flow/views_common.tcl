# ----------------------------------------------------------------------------
# views_common.tcl: Liberty source of the release for view sessions
# ----------------------------------------------------------------------------

source flow/common.tcl

# The ECO release reads a patched copy of the kit's Liberty files.
set lib_dir    $::env(VIEW_LIB_DIR)
set macro_libs {}
foreach master $sram_masters {
    lappend macro_libs $lib_dir/$master.lib
}
