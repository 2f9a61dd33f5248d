.. ----------------------------------------------------------------------------
.. l6_register_port.rst: the low-power level of release 1.2, rebuilt (L6)
.. ----------------------------------------------------------------------------

##################################################################
L6: the low-power level of release 1.2 from an empty build folder
##################################################################

1 Purpose
=========

The machine of runs P11 and L5 was replaced, and its build folder was lost
with it. Run L6 builds the low-power level ``levuka_tue_lp`` again from an
empty build folder at 7 threads, the thread count of runs L4 and L5, beside
run P12 (runs/p12_register_port.rst). The stage scripts are those of commit
``09ae831``. A route takes up to 42 GB of the 47 GB, so L6 does not route
beside P12, and ``make lp-cts THREADS=7`` ran first.

2 Synthesis to clock tree
=========================

The stages ended as listed below, with the figures from their reports
(``build/lp/flow/reports/*_summary.txt``).

=====================  ========  =======================================================
Stage                  Ended     Figures
=====================  ========  =======================================================
synthesis              06:28     87,568 cells, 15,461 flops
placement              06:50     87,681 cells, 53.01%, setup +59.7 ps, hold -8.7 ps (FF)
clock tree             06:59     95,389 cells, setup +2.8 ps, hold +5.3 ps (FF), mean insertion 539.7 ps at SS
=====================  ========  =======================================================

Every figure equals runs L4's and L5's.
