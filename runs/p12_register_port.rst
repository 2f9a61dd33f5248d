.. ----------------------------------------------------------------------------
.. p12_register_port.rst: the original level of release 1.2, rebuilt (P12)
.. ----------------------------------------------------------------------------

#################################################################
P12: the original level of release 1.2 from an empty build folder
#################################################################

1 Purpose
=========

The machine of runs P11 and L5 was replaced, and its build folder was lost
with it. Run P12 builds the original level ``levuka_tue`` with the repaired
register port from an empty build folder, at 8 threads as runs P10 and P11,
with ``make final THREADS=8`` and then ``make build/flow/6_final.gds
build/flow/1_synth_bus.v``, and signs it off. The stage scripts, RTL and
design file are those of commit ``09ae831``. The low-power level was built
beside it to its clock tree (run L6, runs/l6_register_port.rst).

2 Synthesis to global route
===========================

=====================  ========  ===================================================
Stage                  Ended     Figures
=====================  ========  ===================================================
synthesis              06:28     86,923 cells, 15,465 flops
placement              06:49     87,492 cells, 52.46%, setup +55.9 ps, hold -10.8 ps
clock tree             06:57     94,729 cells, setup +40.0 ps, hold +6.6 ps, mean insertion 464.0 ps
global route           07:06     setup +10.8 ps, hold +9.3 ps
=====================  ========  ===================================================

Every figure equals runs P10's and P11's. The synthesized netlist and the
global route database repeat P11's checksums (``99fc683d...c0e4e7`` and
``c99644bf...beafa``).

Both makes of this run and of run L6 started at 06:27 with the original
level's stages not built. The low-power level's floorplan reads the
original level's floorplan, so the second make also ran the original
level's synthesis and floorplan, at 7 threads, and wrote
``build/flow/1_synth.v`` and ``build/flow/2_floorplan.odb`` a second time
while the first make went on. Both files came out byte for byte as the
first make's (the checksums that the next stage's stamp holds), so no stage
read a mixed file. The tree does not stop two makes from running one stage
at the same time.

3 Detailed route
================

The detailed route ran from 07:06 to 09:34 (2 h 28 min, of it 2 h 16 min
in the router after 9 min of pin access), with the router's markers by pass
28,560, 5,033, 3,796, 130, 2 and 0, P10's pass for pass, at a peak of
37.1 GB (P10: 37.0 GB). It took more than twice P10's 64 minutes: this
machine's 15 cores run at 2.0 GHz, and the router used 7.5 of its 8
threads' time throughout (17 h 1 min of processor time).

4 Stop after the route
======================

At the router's speed on this machine the ECO stage's route of every
signal net would have ended after about 12:00 and the whole sign-off run
after 13:30, past the point at which the session had to land. The run was
stopped after the detailed route, and the time went to the router probes
below. P12 has no ECO, fix or final database.

5 Router probes
===============

Each probe ran ``flow/route.tcl`` on a copy of P12's global route database
in a scratch build folder, alone on the machine.

=======================  ===============  ===============  ===============  =====================
Probe                    Pin access       Pass 0 to 30%    Pass 0           Memory in pass 0
=======================  ===============  ===============  ===============  =====================
P12, 8 threads           9 min 26 s       8 min 7 s        39 min 28 s      peak 35.1 GB
8 threads, two arenas    over 20 min      not reached      not reached      not read
14 threads               5 min 2 s        5 min 2 s        24 min 40 s      peak 36.4 GB
=======================  ===============  ===============  ===============  =====================

- With ``MALLOC_ARENA_MAX=2`` the router's pin access had not ended after
  20 minutes, more than twice P12's, so a smaller allocator footprint costs
  more time than the route can give. The probe was stopped.
- At 14 threads every part ran 1.5 to 1.9 times as fast, with 1.0 to
  1.3 GB more memory at each tenth of the first pass and up to 38.1 GB in
  the second (P12: 36.4 GB). The first pass ended with 28,560 markers, as
  at 8 threads, and the marker counts at each tenth of the first pass and
  of the second up to 60% were P12's. The probe's own time limit of 50
  minutes then ended it, at 60% of the second pass (16 min 49 s against
  P12's 25 min 46 s), so the whole route at 14 threads and its database
  were not compared with P12's.

A third probe ran the repair stages' fallback on the installed flow's small
example design (``gcd`` on the same kit, routed by the installed flow with
0 markers), in a scratch script and not in this flow: 30 signal nets lost
their wires and were routed among the others for one pass, then every
signal net but the clock nets lost its wires and was routed from the
guides for up to 64 passes. The second ``detailed_route`` of the session
ran to its end and left no net unrouted. Both routes ended with 4
markers, all of them metal spacing on M1 between the kept clock net
``clknet_0_clk`` and two clock buffers; a route of the unchanged database
in a new session showed the same 4 in its first pass. So a marker on a
kept clock wire stays through the fallback. In this design's ECO stages
the clock nets keep their wires too, and those stages ended with no
marker in every run.

A last probe wrote P12's routed database as DEF (127 MB, 9.9 MB after
``xz -9``), read it back with the kit's LEF into a new database and wrote
that as DEF again. The two DEF files differ only in the order of the
members of the clk_reg strip's group. Whether an ECO could start from such
a copy, which holds no global route guides, was not tried.
