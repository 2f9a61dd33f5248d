.. ----------------------------------------------------------------------------
.. l4_register_port.rst: low-power level with the repaired port (L4)
.. ----------------------------------------------------------------------------

###########################################################
L4: the low-power level with the repaired register port
###########################################################

1 Purpose
=========

Run L4 lays out the low-power level again with the register port and the
scan multiplexer of commit ``e1d191e``, which every level now shares. Its
RTL is now the RTL that run R1 built as a level of its own, so synthesis
gives the same 87,568 cells and 15,461 flops. ``make lp-groute THREADS=7``
ran beside the original level's run P10, so the level's stages are pinned
at 7 threads. The detailed route waits until no other route runs, because a
route takes up to 42 GB of the 47 GB.

2 Function and own checks on the RTL
====================================

``signoff run signoff/levuka_tue_lp.toml --only
lock,design,bench,coverage,mutants`` with tb/pending empty::

    PASS  bench        16 of 16 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 293 s

Both runs of ``+test=resets`` pass, coverage is 100% of lines and 99.66% of
branches, and 27 of 30 and 19 of 20 mutants are caught. The survivors 15,
20, 22 and 95 are the changes that ``lp-gate-clocks``, ``lp-test-enable``,
``lp-gate-idle`` and ``mutant-94`` answer (verification record, section 6).
Those checks, ``lp-equivalence`` and ``mutant-29`` pass with their
self-tests.

The sign-off crossings and structure checks pass on the placed database
(``-D database=build/lp/flow/3_place``, 6 of 6 and 7 of 7), and the early
check passes on the synthesized netlist (lock, constrained 19 of 19,
exceptions 3 of 3, sdc 23 of 23). The stitcher put 83 registers on chain
15, the synchronizer's first stage among them.

3 Stages
========

The stages ended as listed below, with the figures from their reports.

=====================  ========  =======================================================
Stage                  Ended     Figures
=====================  ========  =======================================================
synthesis              03:05     87,568 cells, 15,461 flops
placement              03:39     87,681 cells, 53.01%, setup +59.7 ps, hold -8.7 ps (FF)
clock tree             03:44     setup +2.8 ps, hold +5.3 ps (FF), mean insertion 539.7 ps
global route           04:05     103,557 cells, setup +15.6 ps
=====================  ========  =======================================================

Hold after global routing is +16.8 ps at SS, +5.6 ps at TT and +0.5 ps at
FF. The stage's hold repair ended at its 12 ps aim, and its last slew
repair (44 buffers in 30 nets) and legalization took the rest. Run R1 read
+13.3, +19.5 and +11.7 ps at the same stage, and its detailed route then
took hold at SS down by 32.7 ps and at FF by 13.8 ps. The repair stage
after routing will therefore have more to mend here than in R1.

4 Not run
=========

Detailed routing, the repair, final and GDS stages, the views and the
sign-off run of this level did not run in this session.
