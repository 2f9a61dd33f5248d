.. ----------------------------------------------------------------------------
.. l2_low_power.rst: the low-power level levuka_tue_lp, second layout (L2)
.. ----------------------------------------------------------------------------

##############################################################
L2: the low-power level rebuilt with one repair after routing
##############################################################

1 Purpose
=========

Run L2 builds the low-power level ``levuka_tue_lp`` from an empty build
folder (``make lp-route``, then ``make lp-gds``, 8 threads), on the RTL,
design file and stage scripts of run L1 with three changes to the level's
own flow (commit ``4077fd3``):

- ``flow/lp/groute.tcl`` takes the place of the released global-route
  stage. It reads the SDC after the global route's parasitics, loads TT
  beside SS and FF, and aims its repair at 18 ps of setup, 12 ps of hold and
  a slew 30% under the 320 ps limit (the released stage: 10 ps, 10 ps and
  the cells' own limits).
- ``flow/lp/fix.tcl`` takes the place of the released ECO and fix stages.
  It starts from the routed database, reads the SDC after the extracted
  wires, judges hold at SS, TT and FF, aims at the ECO's margins (25 ps of
  setup, 12 ps of hold) and routes only the nets whose pins changed or
  moved, among the old wires.
- The hold stage repairs only where a corner is under the sign-off margin
  of 5 ps, as the ECO and fix stages do, and still aims at 9 ps.

The cause is run L1's time after routing: the ECO's full reroute took
2 h 21 min, the fix stage's route 1 h 02 min and the hold stage's about an
hour, over four of the level's seven hours from synthesis to GDS. L1 also
showed why the ECO was needed at all: after routing, setup at SS was
+19.7 ps against the ECO's trigger of 20 ps, 233 pins missed their slew
limit, and hold at FF was -3.6 ps (runs/l1_low_power.rst, sections 6 and 7).

Release 1.0's stages and scripts did not change; the released global-route,
ECO and fix scripts stay in use for release 1.0's levels.

2 Synthesis to clock tree
=========================

The stages before global routing ran unchanged, and their times from the
stage logs were: synthesis 37 s, release 1.0's synthesis and floorplan for
the reference floorplan 51 s, floorplan 10 s, grid 1 min, placement 9 min
and clock tree 3.5 min. The clock tree stage inserted 105 hold buffers to
its 10 ps aim on placement parasitics.

3 Global route
==============

A first try aimed hold at 22 ps. It found 14,773 endpoints under that aim,
most of them scan links, and after 13 minutes of hold repair its worst
endpoint had stayed at +8.8 ps for over 600 iterations, so the try was
stopped. Hold buffers on that many links would also have cost power, so
the aim went back to 12 ps, 2 ps above the released stage's; a hold repair
after routing is then still expected.

The second try (11 min) ran in this order:

============================================  ===============================
Step                                          Result
============================================  ===============================
slew repair, aim 224 ps                       851 misses: 1,116 buffers in
                                              645 nets, 212 cells resized
setup repair, aim 18 ps                       140 endpoints: 40 cells
                                              resized, 10 buffers
hold repair, aim 12 ps                        1,094 endpoints: 1,096 buffers
slew repair again                             24 misses: 29 buffers
============================================  ===============================

The global route had no overflow. On its parasitics the stage read setup
+16.6 ps at SS and hold +21.0 ps at SS, +17.8 ps at TT and +11.5 ps at FF,
with 104,036 cells (build/lp/flow/reports/groute_summary.txt).

4 Detailed route
================

The router cleared its markers in eight passes (30,566, 5,643, 4,484, 179,
4, 1, 1, then 0) in 1 h 21 min of routing, 1 h 27 min for the stage, at a
peak of 37.2 GB, against L1's 1 h 37 min. On the extracted wires the repair
stage then read:

===================  =========  =========
Figure (ps)          L1 routed  L2 routed
===================  =========  =========
setup WNS at SS      +19.7      +25.3
hold WNS at SS       n/a        -9.3
hold WNS at TT       +5.0       -2.5
hold WNS at FF       -3.6       -2.5
slew or cap misses   233        0
===================  =========  =========

L1's routed column comes from its ECO stage, which read the SDC before the
wires and did not judge SS. The slew and setup aims held through routing,
so only hold needs repair. The worst hold path at SS is the one that failed
L1's sign-off: ``scan_in[7]`` through ``input6569`` and ``wire8293`` to the
scan input of group 1's age-queue entry 20, bit 3, with the port budget
counted from a group 2 input-FIFO register whose clock arrives at 495.6 ps
(runs/reports/l2_stage_figures.txt).

The capture register's clock arrives at 590.8 ps at SS, 95 ps after the
reference register's, behind its group gate and two levels of the group's
register tree, while the data path from the port is 100 ps long.

5 Repair after routing
======================

The repair stage found 3 slew misses under its 256 ps aim (2 buffers) and
754 endpoints under 12 ps of hold at the three corners, and inserted 621
hold buffers. 1,215 nets lost their wires. The router stopped once on a pin
without access point (DRT-1231 on the scan enable of
``governor/bucket[23].tokens[0]``); the stage tore that pin's net and ran
the router again.

The route cleared its markers in 47 min 35 s at a peak of 41.4 GB (the
stage: 1 h 08 min with extraction and repair), against L1's 2 h 21 min for
the ECO's reroute and 1 h 02 min for the fix stage's route. The stage
ended with 104,659 cells (runs/reports/l2_stage_figures.txt).

6 Hold, final and GDS stages
============================

On the repair's extracted wires, with the SDC read after them, the hold
stage read +12.1 ps at SS, +11.3 ps at TT and +8.6 ps at FF, all over the
5 ps margin, so it changed nothing. The stage took 2 min 40 s, and the final
stage and the GDS under a minute each. The level's stages from synthesis
to GDS took 3 h 05 min in all (stopped try not counted); the run's wall
time was longer, since the stages after the clock tree and after routing
were started by hand. The views were written from the final database (``make
views-lp``) and committed, and the layout picture doc/images/routed_lp.png
was drawn again from the GDS.

7 Sign-off
==========

``signoff run signoff/levuka_tue_lp.toml --only
slack,power,goals,electrical`` on the final database
(runs/reports/l2_signoff_partial.txt) passed power and electrical. Every
timing item of ``slack`` passed; the check failed only on the two pending
rows of run L1, under which nothing failed any more, and the rows were
removed. ``goals`` could not judge its bench and die figures, which this
partial run does not measure.

==============================  ==============  ==============
Figure (sign-off)               L1 (fix stage)  L2 (final)
==============================  ==============  ==============
setup WNS at SS, func           +24.8 ps        +25.2 ps
setup WNS at SS, shift          +870.2 ps       +868.6 ps
hold WNS at SS                  -6.7 ps         +12.1 ps
hold WNS at TT                  +0.4 ps         +12.1 ps
hold WNS at FF                  +1.6 ps         +8.7 ps
power on the workload           91.12 mW        91.38 mW
standard-cell power             31.53 mW        31.79 mW
clock                           10.66 mW        10.67 mW
sequential                      10.33 mW        10.30 mW
combinational                   10.54 mW        10.82 mW
macro                           59.59 mW        59.59 mW
==============================  ==============  ==============

Hold now meets the project's +5 ps margin at every corner in both modes.
The power goals (96.0 mW and 36.6 mW) are met by 4.6 and 4.8 mW.

The whole sign-off run on the final database (``signoff run
signoff/levuka_tue_lp.toml --record``, 24 min at 12 jobs,
runs/reports/l2_signoff_record.txt) gave SIGNOFF PASS: 29 checks passed,
among them drc, lvs, routing, equiv, gatesim, rebuilt views, mutants and
goals, and frozen, antenna, levels, faults and record had nothing to judge.
Its 21 figures went into runs/signoff.csv. The release run
(``--release``, at commit ``5db5215``, runs/reports/release_11_levuka_tue_lp.txt)
then gave SIGNOFF PASS with 30 checks, the record's 23 items among them.

8 Own checks
============

Each target of ``make own-checks-lp`` was run alone at 6 threads on the
final database, netlist and views of this run, the day after its sign-off
runs (runs/reports/l2_own_checks.txt, the verdict lines of each target).
Release 1.0's own rebuild (run C3) was running beside them, so the
SRAM-place check, which reads release 1.0's final DEF, waited for it.

================================  ==============================================
Check                             Result on L2's final database
================================  ==============================================
``check-banned``                  no banned instance among 98,714
``check-layout``                  6 of 6: utilization 52.97% placed, 56.46%
                                  after routing; SLVT share 14.15% (13,962 of
                                  98,699 cells); pin sides, north order and
                                  pin order as in release 1.0
``four-state``                    every output known after reset
``scan-shift``                    16 chains, 15,460 registers, 27,676 bits
``scan-shift-selftest``           chain 5 broken, and the check fails on it
``views-lp-check``                black box within 3.6 ps of flat timing at
                                  SS (``reg_rdata[7]``); its self-test fails
                                  on the moved arc of ``in_valid``
``lp-equivalence``                7 of 7 units proved by induction
``lp-test-enable``                ``SE`` equals ``scan_en | test_mode`` on
                                  all 104 gates
``lp-gate-idle``                  5 groups, 71 invariant terms inductive
``lp-gate-clocks``                all 104 gates clocked through wires alone
``mutant-29``, ``mutant-94``      pass, as on L1
``check-kit``                     70 checks, 0 failed
================================  ==============================================

Every proof and check above has a self-test, which was run and failed on
its damaged copy as it must. The proofs read only the level's RTL, which
L2 did not change, and gave the same verdicts as on L1.
``make lp-chain-links LINKS_RUN=L2`` counted 127 scan links between
clock nets among 15,444, chain by chain the same as L1
(runs/reports/l2_chain_links.txt): L2 changed no stage up to placement,
where the chains are stitched.
