# ----------------------------------------------------------------------------
# gate_idle_step.tcl: induction steps for a share of invariant terms
# ----------------------------------------------------------------------------

yosys -import

read_rtlil $::env(GATE_IDLE_MODEL)

# Each term must hold after any cycle that starts with the whole invariant
# true. The conjunction of all terms is far harder for the solver than the
# terms one at a time.
foreach {term value} $::env(GATE_IDLE_TERMS) {
    set start [clock milliseconds]
    set failed [catch {
        sat -seq 2 -set-at 1 invariant 1 -prove $term $value -prove-skip 1 \
            -timeout $::env(GATE_IDLE_TIMEOUT) -verify
    }]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "%s %s %.1f" [expr {$failed ? "FAIL" : "PASS"}] $term $seconds]
}
