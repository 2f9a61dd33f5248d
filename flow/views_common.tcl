# ----------------------------------------------------------------------------
# views_common.tcl: Liberty source of the release for view sessions
# ----------------------------------------------------------------------------

source flow/common.tcl

# The ECO release reads a patched copy of the kit's cell Liberty. The SRAM
# views are not part of the update and keep their installed paths.
set lib_dir $::env(VIEW_LIB_DIR)
