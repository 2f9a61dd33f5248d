.. ----------------------------------------------------------------------------
.. s1_release_rebuild.rst: every level rebuilt and signed off at once (S1)
.. ----------------------------------------------------------------------------

############################################################
S1: all three levels rebuilt and signed off in one build
############################################################

1 Purpose
=========

Each level has been signed off on its own: the original level and release
1.0 by run C2's release runs, and release 1.1 by run L2's ``--record`` and
``--release`` runs. Run S1 builds the three levels in one build folder with
``make gds`` at 8 threads, compares each level's final files with the
released ones, and then runs ``make signoff`` once over the three levels.
The targets table of the README takes its figures from that one run. S1
changes no RTL, stage script or design file.

The build folder is the one of runs C4 and L3, which began empty on this
machine at the stage scripts of commit ``c8559f3`` (the same as those of
release 1.1, commit ``5db5215``). C4 built the original level to global
routing and L3 built release 1.1 to detailed routing (runs/c1_rebuild.rst,
section 7, and runs/l3_low_power_rebuild.rst). S1 goes on from their
databases, since no input of a finished stage has changed.

On this machine one detailed route takes about 3 h 17 min at 8 threads
(L2: 1 h 21 min on the machine before), and a route needs up to 42 GB of
the 47 GB, so one routing stage runs at a time. The rebuild therefore spans
several working sessions. Each session's end stops the stage that is
running, and the next session starts that stage again from its input.

2 Stages
========

The stages of the run are listed below with their end time and the router
markers by pass where the stage routes. The first session started ``make
lp-gds`` and then ``make gds`` at 02:38 on 2026-12-29. Release 1.1's repair
stage started again from L3's routed database, since L3 was stopped in it.

=======================  ========  ===================================  ==========
Stage                    Session   Router markers by pass               Ended
=======================  ========  ===================================  ==========
release 1.1 repair       1         second detailed route, pass 1        not ended
=======================  ========  ===================================  ==========

At the start of the repair stage the hold repair inserted 621 buffers, as
in L2 (build/lp/flow/logs/fix.log).
The second detailed route of the repair stage had 1,920 markers after pass
0 and was in pass 1 at 05:00, with a peak of 39 to 40 GB.

3 End of the run
================

The session ended before the repair stage did, and the machine was
replaced before the next session, with the build folder. No stage of S1
finished, so no checksum was compared and ``make signoff`` did not run. The
rebuild of every level from an empty folder and the one sign-off over all
of them wait for a later run. Since then the testbench's ``+test=resets``
fails on the three released levels (releases record, section 10), so such a
run would now give SIGNOFF OPEN at those levels.

