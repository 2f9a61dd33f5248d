.. ----------------------------------------------------------------------------
.. r1_register_crossing.rst: release 1.2 built from synthesis (R1)
.. ----------------------------------------------------------------------------

#################################################
R1: release 1.2 built from an empty build folder
#################################################

1 Purpose
=========

Release 1.2 (``levuka_tue_r12``) is release 1.1 with the register crossing
repaired for resets of one domain (releases record, section 10). Run R1
builds it from synthesis with ``make r12-gds`` at 8 threads, in a build
folder that began empty on 2026-12-29 at 18:52, with the stage scripts of
release 1.1. Release 1.0's synthesis and floorplan, which the level's
floorplan reads, were built in the same run.

2 Function checks on the RTL
============================

The sign-off function checks ran on the level's RTL before the layout
(``signoff run signoff/levuka_tue_r12.toml --only
lock,design,bench,coverage,mutants``, 298 s at 6 jobs)::

    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 297 s
            note: survivor 15 (all): rtl/tue_clock_gate.v:12: ... inverted at pin CLK of group[4].bank_group.row_issue.slot_words_data[0].word_gate.gate
            note: survivor 20 (all): rtl_r12/levuka_tue.v:69: group[0].bank_group.input_fifo.store[0].entry_gate.test_enable stuck at 1
            note: survivor 22 (all): rtl_lp/tue_reorder_buffer.v:123: '!stored_empty' stuck at 1 ...
            note: survivor 95 (control): rtl/tue_governor.v:100: 'count == 2'd2' stuck at 1 ...

Coverage is 100% of 540 lines and 292 of 293 branches. Mutants 27 of 30
(all) and 19 of 20 (control) are caught. Three mutants fall in the new
port: 4 (a field register bit stuck at 0) and 11 (the synchronizer's first
stage inverted) are caught, and 20 survives only as the test-enable change
that release 1.1's mutant 19 was.

The same bench run on a copy whose acknowledge synchronizer has its clear
tied high fails both runs of ``+test=resets``::

    fail run/test=resets,seed=1: BENCH FAIL: read acknowledged after a core reset 29 cycles in
        returns 0000031d, expected the reset value 00000100

The runs of release 1.1's RTL fail as tb/pending lists::

    fail run/test=resets,seed=1: BENCH FAIL: register reset 1 cycles into a write, host pins
        showing reg_req low and a write of 00000081 to 068: it reads 00000081, expected 00000008

3 Synthesis to global route
===========================

The stages ended as listed below.

=====================  ========  ===============================================
Stage                  Ended     Figures
=====================  ========  ===============================================
kit, synthesis         19:05     87,568 cells, 15,461 flops, SLVT 21.0%
floorplan, grid        19:08
placement              19:21     87,615 placed cells, 52.99%, setup +56.3 ps
                                 at SS, hold -8.1 ps at FF; chains 0 to 14 of
                                 880 or 881 registers, chain 15 of 82
clock tree             19:25     5,334 hold buffers, setup +1.6 ps at SS,
                                 hold +5.3 ps at FF, mean insertion 538.1 ps
                                 at SS, port registers -38.9 to +19.8 ps
global route           19:44     104,716 cells, setup +16.6 ps at SS, hold
                                 +13.3, +19.5 and +11.7 ps at SS, TT and FF,
                                 no overflow
=====================  ========  ===============================================

The synthesized netlist holds one ``DFFASRHQNx1_ASAP7_75t_L``, the first
stage of the acknowledge synchronizer, which the scan swap leaves as it is,
so it is on no chain. Chain 15 holds the other 82 clk_reg registers. The
global-route stage repaired 814 slew misses with 1,146 buffers in 638 nets,
347 setup endpoints with 19 buffers and 121 resized cells, 975 hold
endpoints with 899 buffers, and 31 slew misses again with 43 buffers. L2
and L3 read 851, 1,116 and 645, 140 endpoints, 1,094 and 1,096, and 24 and
29, with setup +16.6 ps and hold +11.5 ps at FF on 104,036 cells.

The clock tree stage's figures are near run L1's tree 4 (4,771 hold
buffers, 536.0 ps mean insertion). The records of L2 and L3 give 105 hold
buffers for this stage, with the same script, which their cell counts do
not bear out: 104,036 cells after global route need about 5,000 from the
tree stage. That figure of theirs is taken as a misreading and was not
checked again.

Before routing, the sign-off crossings and structure checks ran on the
placed database (``-D database=build/r12/flow/3_place``), and the early
check on the synthesized netlist::

    PASS  structure    7 of 7 items passed, 26 s
    PASS  crossings    6 of 6 items passed, 53 s
    PASS  constrained  19 of 19 items passed, 73 s
    PASS  exceptions   3 of 3 items passed, 73 s
    PASS  sdc          23 of 23 items passed, 74 s

The crossing table (crossings/crossings.tsv) names the new path under the
reset scheme::

    func  rst_core_n  asynchronous  reg_port.acknowledge_sync.first_stage  clk_reg  reset/rst_core_n

The SRAM-place check compared the DEF of the level's global-route database
with that of the original level's placed database from the same build
folder (``python3 tests/kit/check_srams.py``, DEFs written by ``write_def``)::

    srams: 15 in orig_3_place.def, 15 in r12_5_groute.def; pins: 1981 and 1981; 0 failures
    PASS srams and pins: every SRAM and pin where it was

The own checks that need no layout ran on the level's RTL beside the route,
each with its self-test, and all passed: ``lp-equivalence`` (7 of 7 units
proved), ``lp-test-enable``, ``lp-gate-clocks``, ``lp-gate-idle``,
``mutant-29`` and ``mutant-94`` (runs/reports/r1_own_checks_rtl.txt). The
proofs read the kit's ``DFFASRHQNx1`` as a black box, like the SRAMs and
clock gates (tests/formal/macro_stubs.v); none of them covers the register
port.

4 Detailed route
================

The route stage started at 19:49 and ended at 21:27 with no marker, after
1 h 35 min of routing at a peak of 37.6 GB. Beside it ran the CI halves of
section 5 and the own checks of section 3. L3 took 3 h 17 min on the same
kind of machine for the same stage of release 1.1, which is not explained by
the marker counts alone.

=====================  ================================================
Stage                  Router markers by pass
=====================  ================================================
L3 route               30,566, 5,643, 4,484, 179, 4, 1, 1, 0
R1 route               21,514, 4,796, 3,811, 84, 4, 1, 1, 0
=====================  ================================================

The router reported no antenna violation (``ANT-0002 Found 0 net
violations``). The repair stage after routing (``flow/lp/fix.tcl``)
started at 21:27.

5 CI beside the route
=====================

The two halves of ``make test`` ran beside the route, each alone, to time
them. The function half (``make ci-function THREADS=6``) took 694 s: the
function checks of the three RTL versions and the synthesis and early check
of releases 1.1 and 1.2. The flow half (``make ci-flow THREADS=8``) took
1,053 s: release 1.0's placement, which gave the 87,434 placed cells of
P9, its early check, the floorplan check (18 passed) and the early check of
release 1.0 on the synthesized netlist. Side by side they take about the
longer of the two. The early check's verdicts, one line a level, were::

    levuka_tue      PASS  placement  2 of 2; PASS constrained 19 of 19; PASS exceptions 3 of 3; PASS sdc 23 of 23
    levuka_tue_eco  N/A   placement; PASS constrained 19 of 19; PASS exceptions 3 of 3; PASS sdc 23 of 23
    levuka_tue_lp   N/A   placement; PASS constrained 19 of 19; PASS exceptions 3 of 3; PASS sdc 23 of 23
    levuka_tue_r12  N/A   placement; PASS constrained 19 of 19; PASS exceptions 3 of 3; PASS sdc 23 of 23

The function checks of the original RTL and release 1.1's give OPEN bench,
coverage and mutants, on the rows of tb/pending, and release 1.2's pass.
The repair stage opened at setup +35.2 ps at SS and hold -2.1, -6.9 and
-19.4 ps at FF, TT and SS (L2: +25.3 ps, -2.5, -2.5 and -9.3 ps). It
inserted 8 slew buffers and 332 hold buffers (L2: 621) and tore the wires of
860 nets (L2: 1,215). Its route among the old wires did not converge::

    markers by pass: 3,396, 2,320, 4,172, 3,081, 3,057, 2,324, 2,311, then 2,311 in every later pass
    [INFO DRT-0267] cpu time = 07:23:18, elapsed time = 01:00:03, memory = 39905.87 (MB), peak = 42027.45 (MB)
    [ERROR FLW-0114] 2311 router markers left after the repair's route

The stage failed at 00:05 and left no ``6_fix.odb``, so the hold, final and
GDS stages, the views and the sign-off of release 1.2 did not run. Where the
2,311 markers lie and why the route stalls was not read before the session
ended. That is the next work: read the marker report of the repair's route
and its congestion, and find the cause before the stage runs again.


6 Later reading of the repair's log
===================================

The repair stage's log (kept outside the build folder) was read in the
next session. The marker report itself was not, since the stage left no
database. The router stopped twice on a pin without access point on an
untouched register next to a new buffer, each time a scan enable pin::

    [ERROR DRT-1231] Pin group\[1\].bank_group/row_merge/age_queue/entry\[55\]\[1\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0113] no access point on ..., its net net1546 is routed again

The stage tore that one net and routed again from the state that the
stopped route had left. The second stop came two passes into the second
route, and the third route started at 4,304 markers and stalled at 2,311.
The router's totals by pass (DRT-0199) were 3,519, 2,320, 4,304, 3,081,
3,059, 2,331 and then 2,311. The list in section 5 differs from them in
four figures.
In the stalled passes the markers were metal spacing on M1 (424) and M2
(896), shorts on M2 to M6 (544) and end-of-line rules on M2 to M4. The
stall was not traced to single nets, so its cause is not proven.

The repair stages of every level now react to a pin without access point
by tearing every signal net but the clock nets and routing once more from
the guides, as the stock flow's notes advise for this error. The change
is in ``flow/lp/fix.tcl`` and ``flow/fix.tcl`` at commit ``e1d191e``, and
it has not yet met the error in a run. Release 1.2 as a level of its own was
then dropped, because its RTL became that of every level (run L4).
