.. ----------------------------------------------------------------------------
.. p11_rebuild.rst: the original level of release 1.2 on a new machine (P11)
.. ----------------------------------------------------------------------------

#################################################################
P11: the original level of release 1.2 from an empty build folder
#################################################################

1 Purpose
=========

The machine of runs P10, K2 and L4 was replaced, and the build folder with
P10's final database was lost with it. The ECO level of release 1.2 is the
kit update's ECO of that database, so it must be built again first. Run
P11 rebuilds the original level from an empty build folder at 8 threads,
P10's thread count, to show that its stages repeat P10 and to give the ECO
level its start. ``make groute THREADS=8`` ran beside run L5's first
stages (runs/l5_register_port.rst).

2 Synthesis to global route
===========================

=====================  ========  ===================================================
Stage                  Ended     Figures
=====================  ========  ===================================================
synthesis              21:16     86,923 cells
placement              21:34     87,492 cells, 52.46%, setup +55.9 ps, hold -10.8 ps
clock tree             21:40     94,729 cells, setup +40.0 ps, hold +6.6 ps, mean insertion 464.0 ps
global route           21:48     setup +10.8 ps, hold +9.3 ps
=====================  ========  ===================================================

Every figure equals run P10's at the same stage (runs/p10_register_port.rst,
section 5). That record gives the 94,729 cells in its global route row;
the count is the clock-tree stage's summary, and the global route summary
holds none. The checksum of the synthesized netlist
``build/flow/1_synth.v`` is ``99fc683d...c0e4e7``.

The detailed route waits until the low-power level's routing stages have
ended, because a route takes up to 42 GB of the 47 GB.

3 End of the run
================

The machine was replaced again before the detailed route started, and the
build folder was lost with it. P11 has no stage after global routing. Run
P12 repeats it from an empty build folder (runs/p12_register_port.rst).
