# ----------------------------------------------------------------------------
# test_enable.tcl: clock-gate test enables follow scan_en and test_mode
# ----------------------------------------------------------------------------

yosys -import

set rtl     $::env(TEST_ENABLE_RTL)
set out     $::env(TEST_ENABLE_OUT)
set here    [file dirname [file normalize [info script]]]
set timeout 60
file mkdir $out

proc fail {message} {
    puts "test-enable: FAIL, $message"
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

# ============================================================================
# Elaboration
# ============================================================================

if {![regexp {NUM_GROUPS\s*=\s*([0-9]+)} [slurp $rtl/levuka_tue.v] -> groups]} {
    fail "no NUM_GROUPS in $rtl/levuka_tue.v"
}

# Only the cone of the SE pins is kept. The gate cells become ports, so every
# SE pin is an output of the model.
if {[catch {
    read_verilog -lib $here/macro_stubs.v
    read_slang --top levuka_tue {*}[lsort [glob $rtl/*.v]]
    hierarchy -top levuka_tue
    yosys proc
    flatten
    opt_clean
    expose -evert t:ICGx2_ASAP7_75t_L
    yosys cd levuka_tue
    select -set cone w:*.SE %ci*
    delete @cone %n
    yosys cd ..
    opt_clean
    write_rtlil $out/test_enable.il
} message]} {
    fail "levuka_tue does not elaborate: [lindex [split $message \n] 0]"
}

set pins [lsort -dictionary [lmap name [capture select -list w:*.SE] {lindex [split $name /] end}]]
if {[llength $pins] != $groups} {
    fail "[llength $pins] clock-gate SE pins for $groups groups"
}

# ============================================================================
# Test enables
# ============================================================================

# Each pin alone, with scan_en and with test_mode raised in turn
set low {}
foreach pin $pins {
    foreach input {scan_en test_mode} {
        set report [capture sat -set $input 1 -prove $pin 1 -timeout $timeout]
        if {[regexp {TIMEOUT} $report] || ![regexp {SAT proof finished} $report]} {
            fail "$pin with $input high undecided"
        }
        if {![regexp {no model found: SUCCESS} $report]} {
            regexp {group\[([0-9]+)\]} $pin -> group
            lappend low "group $group ($input)"
        }
    }
}
if {[llength $low] > 0} {
    fail "SE low while its input is high: [join $low {, }]"
}

# Both low must leave every gate to its functional enable
foreach pin $pins {
    if {![regexp {no model found: SUCCESS} [capture sat -set scan_en 0 -set test_mode 0 -prove $pin 0 -timeout $timeout]]} {
        fail "$pin high with scan_en and test_mode low"
    }
}
puts "test-enable: PASS, SE high on all $groups bank-group clock gates while scan_en or test_mode is high, low while both are low"
