.. ----------------------------------------------------------------------------
.. p13_register_port.rst: the original level of release 1.2, signed off (P13)
.. ----------------------------------------------------------------------------

#####################################################################
P13: the original level of release 1.2 with its routes at 14 threads
#####################################################################

1 Purpose
=========

The machine of runs P12 and L6 was replaced, and its build folder was lost
with it. Run P13 builds the original level ``levuka_tue`` with the repaired
register port from an empty build folder, with ``make
build/flow/6_final.gds build/flow/1_synth_bus.v THREADS=8
ROUTE_THREADS=14``, and signs it off. Every stage runs at 8 threads but the
sessions of the detailed router (route, ECO and fix stages), which run at
14. The stage scripts, RTL and design file are those of commit ``09ae831``
(commit ``7cc94ea`` adds only ``ROUTE_THREADS``). Nothing else ran beside
the stages but the formal own checks on the RTL during placement. The
machine's 15 cores run at 2.0 GHz, as in run P12.

2 Synthesis to global route
===========================

=====================  ========  ===================================================
Stage                  Ended     Figures
=====================  ========  ===================================================
synthesis              15:25     86,923 cells, 15,465 flops
placement              15:45     87,492 cells, 52.46%, setup +55.9 ps, hold -10.8 ps
clock tree             15:52     94,729 cells, setup +40.0 ps, hold +6.6 ps, mean insertion 464.0 ps
global route           15:59     setup +10.8 ps, hold +9.3 ps
=====================  ========  ===================================================

The synthesized netlist and the global route database have P11's and
P12's checksums (``99fc683d...c0e4e7`` and ``c99644bf...beafa``), so every
figure up to here is theirs and P10's.

3 Detailed route at 14 threads
==============================

The detailed route ran from 15:59 to 17:39 (1 h 40 min, of it 5 min 15 s of
pin access and 1 h 32 min in the router), with the router's markers by pass
28,560, 5,033, 3,796, 130, 2 and 0, P10's and P12's. The router's peak was
38.7 GB and the machine's 39.2 GB. The routed database has P12's checksum
(``b4e60b7e...67d9``), so at 14 threads the route gives the bytes of the
route at 8 threads, 1.5 times as fast as P12's 2 h 28 min.
