# ----------------------------------------------------------------------------
# views_model.tcl: Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

source flow/views_common.tcl

set corner $::env(VIEW_CORNER)
read_libraries [list [string toupper $corner]]
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF_IN)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LEVEL)_$corner -cell_name $top $::env(VIEW_LIBERTY)
