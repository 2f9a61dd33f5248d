# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed database, in a session of their own
# ----------------------------------------------------------------------------

source flow/common.tcl

if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    source $::env(KIT)/kit_update.tcl
}
set start $::env(EXTRACT_START)
set name  [expr {[info exists ::env(EXTRACT_NAME)] ? $::env(EXTRACT_NAME) : $start}]

# The extractor drops the router's patches from the database it reads, and
# a router that runs after it in the same session finds over a million
# markers. So the ECO reads parasitics that this session writes.
read_db $out/$start.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$name.spef
