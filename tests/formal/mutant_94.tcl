# ----------------------------------------------------------------------------
# mutant_94.tcl: governor queue change against the frozen governor
# ----------------------------------------------------------------------------

yosys -import

set rtl     $::env(MUTANT_94_RTL)
set changed $::env(MUTANT_94_CHANGED)
set group   $::env(MUTANT_94_GROUP)
set out     $::env(MUTANT_94_OUT)
set here    [file dirname [file normalize [info script]]]
set timeout 300
set depth   8
file mkdir $out

proc fail {message} {
    puts "mutant-94: FAIL, $message"
    exit 1
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc capture {args} {
    return [tee -q -s result.string {*}$args]
}

proc outcome {report} {
    if {[regexp {TIMEOUT} $report]} {
        return undecided
    }
    if {[regexp {SAT proof finished - no model found: SUCCESS} $report]} {
        return proved
    }
    if {[regexp {SAT proof finished - model found: FAIL} $report]} {
        return failed
    }
    return undecided
}

# Elaborate one harness into a flat model with plain flops
proc elaborate {top parameters sources model} {
    design -reset
    read_slang --top $top {*}$parameters {*}$sources
    hierarchy -top $top
    yosys proc
    flatten
    memory -nomap
    memory_map
    opt
    techmap
    opt -fast
    dffunmap
    write_rtlil $model.il
    write_blif $model.blif
}

if {![regexp {NUM_GROUPS\s*=\s*([0-9]+)} [slurp $rtl/levuka_tue.v] -> groups]} {
    fail "no NUM_GROUPS in $rtl/levuka_tue.v"
}

# ============================================================================
# Environment, on the row issue
# ============================================================================

# A bank group holds at most two open requests. The row issue alone with free
# inputs covers every bank group.
if {[catch {elaborate row_issue_harness {} [list $rtl/tue_row_issue.v $here/row_issue_harness.sv] $out/row_issue} message]} {
    fail "row issue does not elaborate: [lindex [split $message \n] 0]"
}
design -reset
read_rtlil $out/row_issue.il
set base [outcome [capture sat -seq 2 -set-at 1 rst 1 -prove invariant 1 -prove-skip 1 -timeout $timeout]]
set step [outcome [capture sat -seq 2 -set-at 1 invariant 1 -prove invariant 1 -prove-skip 1 -timeout $timeout]]
if {$base ne "proved" || $step ne "proved"} {
    fail "row issue environment, base $base, step $step"
}

# ============================================================================
# Miter
# ============================================================================

set sources [list $rtl/tue_governor.v $changed $here/governor_miter.sv]
if {[catch {elaborate governor_miter [list -G NUM_GROUPS=$groups -G GROUP=$group] $sources $out/miter} message]} {
    fail "miter does not elaborate: [lindex [split $message \n] 0]"
}

# Flop pairs of the two copies. Queue entries and the grant table are left
# to the invariant, and flops that opt merged are shared by both copies.
set latches {}
foreach line [split [slurp $out/miter.blif] \n] {
    if {[lindex $line 0] eq ".latch"} {
        lappend latches [lindex $line 2]
    }
}
set original_bits {}
set changed_bits  {}
set skipped       0
foreach name $latches {
    if {![string match original.* $name]} {
        continue
    }
    set partner changed.[string range $name 9 end]
    if {[regexp {^original\.(queue\[[0-9]+\]\.entry[01]|grant_table)\[} $name]} {
        incr skipped
    } elseif {$partner in $latches} {
        lappend original_bits $name
        lappend changed_bits  $partner
    }
}
if {[llength $original_bits] == 0 || $skipped != 15 * $groups} {
    fail "flop pairs not found in the miter ([llength $original_bits] paired, $skipped entry bits)"
}
set paired [llength $original_bits]
set shared 0
foreach name $latches {
    if {[regexp {^(original|changed)\.(.*)$} $name -> copy rest]} {
        set other [expr {$copy eq "original" ? "changed" : "original"}]
        if {"$other.$rest" ni $latches} {
            incr shared
        }
    }
}

design -reset
read_rtlil $out/miter.il
set left  [join $original_bits ,]
set right [join $changed_bits ,]

# The base starts from any two states and a reset cycle, the step from any
# two states that meet the invariant. Only the step needs the environment.
set base [capture sat -seq 2 -set-at 1 rst 1 \
    -prove $left $right -prove queue_ok 3'b111 -prove same 1 -prove-skip 1 -timeout $timeout]
set step [capture sat -seq 2 -set-at 1 environment 1 -set-at 1 queue_ok 3'b111 -set-at 1 $left $right \
    -prove $left $right -prove queue_ok 3'b111 -prove same 1 -prove-skip 1 -timeout $timeout]
set base_result [outcome $base]
set step_result [outcome $step]

if {$base_result eq "proved" && $step_result eq "proved"} {
    puts "mutant-94: PASS, perm_grant equal in every reachable state, $paired flop bits paired and $shared shared, queue entries equal where read, at most two open requests in group $group (proved on the row issue)"
    exit 0
}
if {"undecided" in [list $base_result $step_result]} {
    fail "base $base_result, step $step_result after at most $timeout s"
}

# ============================================================================
# Trace from reset
# ============================================================================

# A failed step may be unreachable. Search from reset, under the same
# environment, for a cycle in which the grants differ. Rates, depths and uses
# are held at fixed values, because the search with free buckets does not
# finish in the time limit. A search that finds nothing proves nothing.
set depths [string repeat 04 32]
set fixed [list -set perm_used 0 -set table_rate 0 -set global_rate 0 \
    -set table_depth 256'h$depths -set global_depth 8'h08]
set ins {perm_req perm_req_table perm_used perm_used_table table_rate table_depth global_rate global_depth}
set shown [list -show original_grant -show changed_grant]
foreach name $ins {
    lappend shown -show $name
}
set trace [capture sat -seq $depth -set environment 1 -set-at 1 rst 1 {*}$fixed \
    -prove same 1 -prove-skip 1 {*}$shown -timeout $timeout -dump_vcd $out/trace.vcd]
set trace_result [outcome $trace]
if {$trace_result eq "failed"} {
    set file [open $out/trace.txt w]
    puts -nonewline $file $trace
    close $file
    set grants {}
    foreach line [split $trace \n] {
        if {[regexp {^\s+([0-9]+)\s+\\?(original|changed)_grant\s+\S+\s+\S+\s+([01x]+)\s*$} $line -> cycle copy bits]} {
            dict set grants $cycle $copy $bits
        }
    }
    dict for {cycle pair} $grants {
        if {$cycle > 1 && [dict size $pair] == 2 && [dict get $pair original] ne [dict get $pair changed]} {
            fail "perm_grant [dict get $pair original] frozen and [dict get $pair changed] changed, cycle [expr {$cycle - 1}] after reset ($out/trace.txt)"
        }
    }
    fail "perm_grant differs, cycle not found ($out/trace.txt)"
}
if {$trace_result eq "undecided"} {
    fail "base $base_result, step $step_result, trace search undecided"
}
fail "base $base_result, step $step_result, no difference within $depth cycles of reset at fixed rates"
