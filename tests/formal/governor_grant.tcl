# ----------------------------------------------------------------------------
# governor_grant.tcl: governor grants only against an owed request
# ----------------------------------------------------------------------------

yosys -import

set rtl     $::env(GOVERNOR_GRANT_RTL)
set out     $::env(GOVERNOR_GRANT_OUT)
set here    [file dirname [file normalize [info script]]]
set timeout 300
set depth   12
file mkdir $out

proc fail {message} {
    puts "governor-grant: FAIL, $message"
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

# Verdict of one sat run: proved, failed or undecided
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

# Bits of a shown signal in each step of a model, lowest bit last
proc model_values {report signal} {
    set values {}
    foreach line [split $report \n] {
        if {[regexp "^\\s+(\[0-9\]+)\\s+\\\\?$signal\\s+\\S+\\s+\\S+\\s+(\[01x\]+)\\s*\$" $line -> step bits]} {
            dict set values $step $bits
        }
    }
    return $values
}

# ============================================================================
# Elaboration
# ============================================================================

if {![regexp {NUM_GROUPS\s*=\s*([0-9]+)} [slurp $rtl/levuka_tue.v] -> groups]} {
    fail "no NUM_GROUPS in $rtl/levuka_tue.v"
}

if {[catch {
    read_slang --top governor_harness -G NUM_GROUPS=$groups $rtl/tue_governor.v $here/governor_harness.sv
    hierarchy -top governor_harness
    yosys proc
    flatten
    memory -nomap
    memory_map
    opt
    write_rtlil $out/governor.il
} message]} {
    fail "governor does not elaborate: [lindex [split $message \n] 0]"
}

set ones "$groups'b[string repeat 1 $groups]"

# ============================================================================
# Base and step
# ============================================================================

# Every register starts free, so the base covers any state before the reset
# cycle and the step covers any state in which the invariant holds.
set base [capture sat -seq 2 -set-at 1 rst 1 -prove invariant 1 -prove-skip 1 -timeout $timeout]
set base_result [outcome $base]
set step [capture sat -seq 2 -set-at 1 invariant 1 -prove invariant 1 -prove-skip 1 -timeout $timeout]
set step_result [outcome $step]

# Each group must also reach a grant from reset, or the proof says nothing
if {$base_result eq "proved" && $step_result eq "proved"} {
    set reach 5
    for {set group 0} {$group < $groups} {incr group} {
        set cover [capture sat -seq $reach -set-at 1 rst 1 -set-at $reach perm_grant\[$group\] 1 -timeout $timeout]
        if {![regexp {SAT solving finished - model found} $cover]} {
            fail "group $group never granted within $reach cycles of reset"
        }
    }
    puts "governor-grant: PASS, $groups groups, perm_grant only with a request owed, owed >= queue count + grant register inductive from reset, every group granted [expr {$reach - 1}] cycles after reset"
    exit 0
}
if {"undecided" in [list $base_result $step_result]} {
    fail "base $base_result, step $step_result after at most $timeout s"
}

# ============================================================================
# Trace from reset
# ============================================================================

# A failed step alone may be unreachable. Search for a grant without an owed
# request from reset, and name the group and cycle.
set trace [capture sat -seq $depth -set-at 1 rst 1 -prove grant_ok $ones -prove-skip 1 \
    -show grant_ok -show perm_grant -show perm_req -timeout $timeout -dump_vcd $out/trace.vcd]
set trace_result [outcome $trace]
if {$trace_result eq "failed"} {
    set found {}
    dict for {cycle bits} [model_values $trace grant_ok] {
        set index [string first 0 [string reverse $bits]]
        if {$index >= 0 && $cycle > 1} {
            set found [list [expr {$cycle - 1}] $index]
            break
        }
    }
    if {[llength $found] == 2} {
        lassign $found cycle group
        fail "group $group grants with no request owed, cycle $cycle after reset ($out/trace.vcd)"
    }
    fail "grant without a request owed, no group named ($out/trace.vcd)"
}
if {$trace_result eq "undecided"} {
    fail "base $base_result, step $step_result, trace search undecided"
}

set terms {}
foreach {name value} [list grant_ok $ones queue_ok $ones] {
    if {[outcome [capture sat -seq 2 -set-at 1 invariant 1 -prove $name $value -prove-skip 1 -timeout $timeout]] ne "proved"} {
        lappend terms $name
    }
}
fail "base $base_result, step $step_result, not inductive: [join $terms { }], no failing trace in $depth cycles"
