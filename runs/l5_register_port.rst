.. ----------------------------------------------------------------------------
.. l5_register_port.rst: low-power level of release 1.2 on a new machine (L5)
.. ----------------------------------------------------------------------------

#################################################################
L5: the low-power level of release 1.2 from an empty build folder
#################################################################

1 Purpose
=========

The machine of runs P10, K2 and L4 was replaced, and its build folder was
lost with it: P10's final database, K2's kit ECO database and L4's global
route. Run L5 builds the low-power level ``levuka_tue_lp`` with the
repaired register port from an empty build folder, with ``make lp-groute
THREADS=7`` and then ``make lp-gds THREADS=7``, the thread count of run L4.
The stage scripts, RTL and design file are those of L4 (commit
``e1d191e``), with the bounded route of the repair stage added later
(commit ``a9b571f``). The original level was rebuilt beside it to global
routing (run P11, runs/p11_rebuild.rst).

2 Synthesis to global route
===========================

The stages ended as listed below, with the figures from their reports
(``build/lp/flow/reports/*_summary.txt``).

=====================  ========  =======================================================
Stage                  Ended     Figures
=====================  ========  =======================================================
synthesis              21:16     87,568 cells, 15,461 flops
placement              21:35     setup +59.7 ps, hold -8.7 ps (FF)
clock tree             21:42     95,389 cells, setup +2.8 ps, hold +5.3 ps (FF), mean insertion 539.7 ps at SS
global route           22:11     103,550 cells, setup +16.7 ps
=====================  ========  =======================================================

Synthesis, placement and the clock tree give L4's figures. The global
route stage does not: it ends with 103,550 cells and hold +26.6 ps at SS,
+17.5 ps at TT and +10.4 ps at FF, where L4 read 103,557 cells and +16.8,
+5.6 and +0.5 ps. Its repairs were 1,044 slew buffers in 596 nets, 16
setup buffers, 1,009 hold buffers and 43 slew buffers in 30 nets. The same
scripts ran at the same thread count, so one of the stage's steps does not
repeat from run to run; which one was not read, and L4's log was lost with
its machine.

3 End of the run
================

The detailed route started at 22:13 and was at 20% of its first pass with
no marker at 22:38, at 27 GB. The machine was then replaced, and the build
folder was lost with it, so L5 has no routed database and no log after
that reading.
