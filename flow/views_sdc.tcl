# ----------------------------------------------------------------------------
# views_sdc.tcl: constraints of one mode as the timer applies them
# ----------------------------------------------------------------------------

source flow/views_common.tcl

read_libraries {SS TT FF}
read_db $::env(VIEW_DB)
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(VIEW_OUT)/$::env(VIEW_LEVEL)_$corner.spef
}

# The port budgets count from the register whose clock arrival is nearest
# the mean at all three corners, and write_sdc names it as reference pin.
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_SDC)

# write_sdc repeats the SRAM derates for each corner's copy of their library,
# in no fixed order. Each is kept once and sorted, so that the view changes
# only with the constraints.
set file  [open $::env(VIEW_SDC) r]
set lines [split [string trimright [read $file] \n] \n]
close $file
set derates [lsort -unique [lsearch -all -inline -regexp $lines {^set_timing_derate -cell_delay }]]
set first   [lsearch -regexp $lines {^set_timing_derate -cell_delay }]
set lines   [lsearch -all -inline -not -regexp $lines {^set_timing_derate -cell_delay }]
if {$first >= 0} {
    set lines [linsert $lines $first {*}$derates]
}
set file [open $::env(VIEW_SDC) w]
puts $file [join $lines \n]
close $file
