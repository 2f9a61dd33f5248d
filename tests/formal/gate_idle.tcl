# ----------------------------------------------------------------------------
# gate_idle.tcl: bank-group clock gates stop only idle cycles
# ----------------------------------------------------------------------------

yosys -import

set rtl     $::env(GATE_IDLE_RTL)
set out     $::env(GATE_IDLE_OUT)
set here    [file dirname [file normalize [info script]]]
set timeout 900
set gclk    group.clock_gate.gate.GCLK
set rams    {group.reorder_buffer.memory.ram group.row_merge.tag_memory.ram group.row_merge.row_memory.ram}
file mkdir $out

# Registers and read data that an idle cycle may change, each with the
# registers that qualify every read of them, all within the group. Gated and
# free-running clocks agree on them whenever a qualifier is high.
#   qualifiers                                  registers                                         read data
set dead {
    {row_issue.row_read_done}                   {row_issue.row_read_word row_issue.row_read_last} {row_merge.row_memory.ram}
    {row_issue.tag_read_done}                   {row_issue.tag_read_set}                          {}
    {row_issue.tag_read_done row_merge.reading} {}                                                {row_merge.tag_memory.ram}
    {reorder_buffer.read_pending}               {}                                                {reorder_buffer.memory.ram}
}
set dead [lmap names $dead {lmap name $names {string cat group. $name}}]

proc fail {message} {
    puts "gate-idle: FAIL, $message"
    exit 1
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc zeros {width} {
    return "$width'b[string repeat 0 $width]"
}

# Output of a yosys command, for the solver's verdict and values
proc capture {args} {
    return [tee -q -s result.string {*}$args]
}

# ============================================================================
# Elaboration, one netlist for each distinct group
# ============================================================================

if {![regexp {NUM_GROUPS\s*=\s*([0-9]+)} [slurp $rtl/levuka_tue.v] -> groups]} {
    fail "no NUM_GROUPS in $rtl/levuka_tue.v"
}
set sources [lsort [glob $rtl/*.v]]
set netlists {}

# Each group is elaborated in a process of its own, so that generated names
# are numbered alike and equal netlists give equal text
for {set group 0} {$group < $groups} {incr group} {
    set script [join [list \
        "read_verilog -lib $here/macro_stubs.v" \
        "read_slang --top bank_group_harness -G GROUP=$group $sources $here/bank_group_harness.sv" \
        "hierarchy -top bank_group_harness" \
        "proc" \
        "flatten" \
        "memory -nomap" \
        "memory_map" \
        "opt" \
        "write_rtlil $out/group$group.il"] "; "]
    if {[catch {exec yosys -q -l $out/group$group.log -p $script 2>@1} message]} {
        fail "group $group does not elaborate: [lindex [split $message \n] 0]"
    }
    set text [slurp $out/group$group.il]
    if {![dict exists $netlists $text]} {
        dict set netlists $text $group
    }
}

set figures {}

foreach group [dict values $netlists] {

    # The SRAMs and the clock gate become ports. Every flop then steps on
    # each cycle, so the next state of a gated flop is its D input.
    design -reset
    read_rtlil $out/group$group.il
    expose -evert c:*.ram c:*.gate
    techmap
    opt -fast
    dffunmap
    write_rtlil $out/model$group.il
    write_blif $out/model$group.blif

    # Gated flops, their D and Q bits named as in the model
    set dead_names {}
    foreach {qualifiers registers reads} $dead {
        foreach register $registers {
            foreach name [capture select -list w:$register %a] {
                lappend dead_names [lindex [split $name /] end]
            }
        }
    }
    set held_d {}
    set held_q {}
    set all_d  {}
    set idle_dead 0
    foreach line [split [slurp $out/model$group.blif] \n] {
        if {[lindex $line 0] ne ".latch"} {
            continue
        }
        lappend all_d [lindex $line 1]
        regsub {\[[0-9]+\]$} [lindex $line 2] {} base
        if {[lindex $line 4] ne $gclk} {
            continue
        }
        if {$base in $dead_names} {
            incr idle_dead
        } else {
            lappend held_d [lindex $line 1]
            lappend held_q [lindex $line 2]
        }
    }
    if {[llength $held_d] == 0} {
        fail "group $group, no flop on $gclk"
    }

    set ram_pins {}
    foreach ram $rams {
        lappend ram_pins $ram.ce_in $ram.we_in
    }
    set qualifiers [lsort -unique [concat {*}[lmap {q r d} $dead {set q}]]]

    # ========================================================================
    # Idle step
    # ========================================================================

    # With the invariant true and the functional enable low, one free-running
    # clock edge must leave every gated flop as it is, keep the SRAMs off and
    # the qualifiers of the idle-dead registers low.
    design -reset
    read_rtlil $out/model$group.il
    setundef -undriven -anyseq
    setundef -anyseq
    set idle_args [list -seq 1 -set idle 1 -set invariant 1 \
        -prove [join $held_d ,] [join $held_q ,] \
        -prove [join $ram_pins ,] [zeros [llength $ram_pins]] \
        -prove [join $qualifiers ,] [zeros [llength $qualifiers]] -timeout $timeout]
    set report [capture sat {*}$idle_args]
    if {[regexp {TIMEOUT} $report]} {
        fail "group $group, idle step undecided after $timeout s"
    }
    if {![regexp {SAT proof finished - no model found: SUCCESS} $report]} {

        # Counterexample: the flops whose D differs from Q, and the pins and
        # qualifiers that are high
        set shown {}
        foreach name [concat $held_d $held_q $ram_pins $qualifiers] {
            lappend shown -show $name
        }
        set values {}
        foreach line [split [capture sat {*}$idle_args {*}$shown] \n] {
            if {[regexp {^\s+1\s+\\?(\S+)\s+\S+\s+\S+\s+([01x]+)\s*$} $line -> name bits]} {
                dict set values $name $bits
            }
        }
        set changed {}
        foreach d $held_d q $held_q {
            if {[dict exists $values $d] && [dict exists $values $q] && [dict get $values $d] ne [dict get $values $q]} {
                regsub {\[[0-9]+\]$} $q {} base
                lappend changed $base
            }
        }
        foreach name [concat $ram_pins $qualifiers] {
            if {[dict exists $values $name] && [dict get $values $name] ne "0"} {
                lappend changed $name
            }
        }
        fail "group $group, idle step: [join [lsort -unique $changed] { }] change with the enable low"
    }

    # ========================================================================
    # Idle-dead registers and read data
    # ========================================================================

    # Only the registers and read data of an entry are unknown, every other
    # x becomes a free value. With the qualifiers low, no flop input, SRAM
    # pin or the invariant may become unknown. With the qualifiers free some
    # must, or the entry would prove nothing.
    set outputs [concat $all_d invariant]
    foreach ram $rams {
        lappend outputs $ram.ce_in $ram.we_in $ram.addr_in $ram.wd_in
    }
    foreach {qualifiers registers reads} $dead {
        design -reset
        read_rtlil $out/model$group.il
        setundef -undriven -anyseq
        setundef -anyseq
        foreach register $registers {
            select -set cut w:$register %a {%ci1:+[Q]} t:\$_DFF_P_ %i
            delete @cut
        }
        foreach ram $reads {
            delete -input w:$ram.rd_out
        }
        setundef -undriven -undef
        set names   [join [concat $registers $reads] { }]
        set base    [list -seq 1 -enable_undef -set-init-def -set-def-inputs -set-def-formal \
            -set-any-undef [join $outputs ,] -timeout $timeout]
        set low     [list -set [join $qualifiers ,] [zeros [llength $qualifiers]]]
        if {![regexp {SAT solving finished - no model found} [capture sat {*}$base {*}$low]]} {
            fail "group $group, $names reach a flop, pin or the invariant with [join $qualifiers { }] low"
        }
        if {![regexp {SAT solving finished - model found} [capture sat {*}$base]]} {
            fail "group $group, $names are never read"
        }
    }

    # ========================================================================
    # Invariant
    # ========================================================================

    # Only the cone of the invariant is kept. Unknown values become free
    # inputs, so the proof covers every value that an x could take.
    design -reset
    read_rtlil $out/model$group.il
    delete -output
    expose w:invariant w:stored_ok w:window_ok w:state_ok
    setundef -undriven -anyseq
    setundef -anyseq
    opt_clean
    write_rtlil $out/induction$group.il

    # Any state after a reset cycle
    if {[catch {sat -seq 2 -set-at 1 rst 1 -prove invariant 1 -prove-skip 1 -timeout $timeout -verify}]} {
        fail "group $group, invariant false after reset"
    }
    design -reset

    # Each term after one cycle from the whole invariant, in two shares
    set goals [list state_ok\[3\] 1 window_ok 63'h7fffffffffffffff]
    foreach index {0 1 2 4 5 6} {
        lappend goals state_ok\[$index\] 1
    }
    for {set index 0} {$index < 63} {incr index} {
        lappend goals stored_ok\[$index\] 1
    }
    set shares {{} {}}
    set share 0
    foreach {term value} $goals {
        lset shares $share [concat [lindex $shares $share] [list $term $value]]
        set share [expr {1 - $share}]
    }
    set workers {}
    foreach share {0 1} {
        set ::env(GATE_IDLE_MODEL)   $out/induction$group.il
        set ::env(GATE_IDLE_TERMS)   [lindex $shares $share]
        set ::env(GATE_IDLE_TIMEOUT) $timeout
        lappend workers [open "|yosys -q -c $here/gate_idle_step.tcl 2>@1" r]
    }
    set results {}
    foreach worker $workers {
        append results [read $worker]
        catch {close $worker}
    }
    set file [open $out/induction$group.txt w]
    puts -nonewline $file $results
    close $file
    set passed [regexp -all -line {^PASS } $results]
    if {$passed != [llength $goals] / 2} {
        set failed [regexp -all -inline -line {^FAIL (\S+)} $results]
        fail "group $group, invariant terms not inductive: [join [lmap {line term} $failed {set term}] { }] ($out/induction$group.txt)"
    }

    dict set figures [list [llength $held_d] $idle_dead [llength $ram_pins] $passed] $group
}

# Every distinct netlist must give the same figures for a one-line summary
if {[dict size $figures] != 1} {
    fail "groups differ: [dict keys $figures]"
}
lassign [lindex [dict keys $figures] 0] held idle_dead pins terms
puts "gate-idle: PASS, $groups groups ([dict size $netlists] distinct netlist), $held flops held and $idle_dead idle-dead each, $pins SRAM pins off, $terms invariant terms inductive"
