.. ----------------------------------------------------------------------------
.. l3_low_power_rebuild.rst: the low-power level rebuilt on a new machine (L3)
.. ----------------------------------------------------------------------------

##############################################################
L3: the low-power level rebuilt from an empty build folder
##############################################################

1 Purpose
=========

The machine of runs C3 and L2's own checks was replaced, and its build
folder was lost with it. Run L3 rebuilds the low-power level
``levuka_tue_lp`` from an empty build folder on the new machine, with
``make lp-gds`` at 8 threads, to show that its stages repeat run L2 and
to give the SRAM-place check a DEF of the level. Its stage scripts, RTL
and design file are those of release 1.1 (commit ``5db5215``); the only
build file changed since is the Makefile's ``.NOTPARALLEL``.

Release 1.0's original level was rebuilt beside its first stages to
global routing (run C4, runs/c1_rebuild.rst, section 7). The first start
of ``make lp-gds`` stopped at once: both builds wrote release 1.0's
floorplan stamp at the same time, which ``make lp-floorplan`` had just
made. It was started again, and ran alone from release 1.0's grid stage
on.

2 Synthesis to global route
===========================

=====================  ========  ==========================================
Stage                  Ended     Against L2
=====================  ========  ==========================================
kit, synthesis         21:11
floorplan              21:13
grid                   21:15
placement              21:31
clock tree             21:38     105 hold buffers, as L2
global route           22:05     same repair counts and figures as L2
=====================  ========  ==========================================

The global-route stage repaired 851 slew misses with 1,116 buffers in 645
nets and 212 resized cells, then 10 buffers and 40 resized cells for
setup, 1,096 hold buffers and 24 slew misses again, as in L2. Its summary
reads setup +16.6 ps at SS, hold +21.0 ps at SS, +17.8 ps at TT and
+11.5 ps at FF, with 104,036 cells, L2's figures
(build/lp/flow/reports/groute_summary.txt). Placement to global routing
took 50 min, beside C4's stages until 21:50, against about 24 min in L2.

3 Detailed route
================

The router cleared its markers in eight passes, 30,566, 5,643, 4,484,
179, 4, 1, 1, then 0, L2's passes marker for marker, at a peak of 37.9 GB
(L2: 37.2 GB). Routing took 3 h 17 min and the stage ended at 01:36,
against L2's 1 h 21 min: this machine routes about 2.4 times slower. Beside
the route ran only two DEF writes and the SRAM-place check of section 5,
each on one thread for under a minute.

=====================  ================================================
Stage                  Router markers by pass
=====================  ================================================
L2 route               30,566, 5,643, 4,484, 179, 4, 1, 1, 0
L3 route               30,566, 5,643, 4,484, 179, 4, 1, 1, 0
=====================  ================================================

4 Where the run stopped
=======================

The repair stage after routing (``flow/lp/fix.tcl``) started at 01:36.
In L2 it took 1 h 08 min, so on this machine it would end after the
working session: it was still running when this record was committed,
and the session's end stops it. Its hold, final and GDS stages and the
final files' checksums against L2's views
(views/levuka_tue_lp/SHA256SUMS-large) were not reached. The level's
release and its figures stay those of run L2.

5 SRAM places and pins against release 1.0
==========================================

``make check-srams`` compares the place and orientation of every SRAM and
the shapes and place of every pin of two DEFs. The target that ``make
signoff-lp`` runs reads release 1.0.1's final DEF and the level's final
DEF; neither was rebuilt in this session. The check was run
instead on DEFs of the two builds after global routing, and of release
1.1's after detailed routing, each written from its database with
``write_def`` (runs/reports/l3_check_srams.txt):

===========================================  ==============================
Release 1.0 (C4) against release 1.1 (L3)    Result
===========================================  ==============================
after global route, both                     15 SRAMs and 1,981 pins in
                                             place, 0 failures
after global route against after detailed    15 SRAMs and 1,981 pins in
route                                        place, 0 failures
self-test on C4's DEF                        the moved SRAM and pin fail
===========================================  ==============================

All three DEFs hold the 15 SRAMs as ``FIXED``. The comparison of the final
DEFs stays open.
