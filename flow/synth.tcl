# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis at the slow corner
# ----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set out     $::env(BUILD)/flow
set reports $out/reports
file mkdir $reports

# ============================================================================
# Read
# ============================================================================

# Kit cells and the SRAMs are black boxes from their Liberty.
set libs [cell_libs SS]
foreach lib [concat $libs $macro_libs] {
    read_liberty -lib $lib
}

read_slang --keep-hierarchy --top $top -j $::env(THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ============================================================================
# Generic synthesis, hierarchy kept
# ============================================================================

synth -top $top -noabc
opt -purge

# Registers take the name of the signal they hold.
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Map
# ============================================================================

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [lsearch -inline $libs *SEQ_LVT*] {*}$dont_use_args
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load"
close $constr

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -D $core_period -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets -ports
insbuf -buf {*}$pass_buffer
opt_clean -purge
check -assert -mapped

# ============================================================================
# Report
# ============================================================================

tee -q -o $reports/synth_stat.txt stat -top $top {*}$lib_args

# SLVT share over the flat cell count
design -push-copy
flatten
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set slvt  [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set srams [llength [tee -q -s result.string select -list t:fakeram*]]
design -pop

set share [expr {100.0 * $slvt / max($cells, 1)}]
set summary [open $reports/synth_cells.txt w]
puts $summary [format "cells         %7d" $cells]
puts $summary [format "flops         %7d" $flops]
puts $summary [format "srams         %7d" $srams]
puts $summary [format "slvt_cells    %7d" $slvt]
puts $summary [format "slvt_pct      %7.1f" $share]
close $summary
puts [format "synth: %d cells, %d flops, %d SRAMs, SLVT %.1f%%" $cells $flops $srams $share]

if {$share > $slvt_limit_pct} {
    error [format "SLVT on %.1f%% of cells, over the %.0f%% limit" $share $slvt_limit_pct]
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
