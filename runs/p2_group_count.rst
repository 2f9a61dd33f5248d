.. ----------------------------------------------------------------------------
.. p2_group_count.rst: synthesis and placement at five groups
.. ----------------------------------------------------------------------------

###########################################
P2: synthesis and placement at G = 5
###########################################

1 Purpose
=========

Run P1 counted about 99,000 placed cells at six groups, twice the estimate.
The group count was set to the value nearest 50,000 placed cells among 5 to 7
whose outline is at least 90 um tall, and the design was synthesized and
placed again to size the outline and judge timing.

2 Outline
=========

The outline comes from the formula of the specification, with the placed
growth factor measured in P1 (placed over synthesized cell area, 1.14). The
core height solves to 93.2 um and is rounded down to 92.88 um, a multiple of
2.16 um, where the row height and the SRAM pin pitch line up.

================================ ===============
Figure                           Value
================================ ===============
Synthesized cell area            11,038 um2
SRAM area (15 macros)            10,842 um2
Core area at 52%, rounded        44,738 um2
Core                             481.68 x 92.88 um
Die                              486.00 x 97.20 um
Aspect ratio                     5.000
================================ ===============

At G = 5 the core is 92.88 um tall, which leaves the 84 um SRAM wall with its
2 um halo and a channel below it.

3 Results
=========

The placement summary gave the figures below.

=========================== ==========
Figure                      Value
=========================== ==========
Synthesized cells           86,753
Flip-flops                  15,464
Placed cells                87,336
Cell area                   12,434 um2
Utilization                 52.41 %
SLVT share                  15.7 %
Setup WNS, SS, func         +64.8 ps
Setup TNS                   0
Hold WNS, FF, before CTS    -12.8 ps
=========================== ==========

The five worst setup paths all run from a table-rate register of the register
bank into a token bucket of the governor, 25 cell levels each, from +64.8 to
+67.2 ps. The worst path inside a bank group (group 4, from the reorder-buffer
head into the age queue, 19 levels) has +130 ps.
The worst hold paths end at the tag SRAM's write-data pins (library hold time
50 ps), to be repaired after the clock tree.

4 Checks run
============

The early sign-off check (``signoff run --early`` on the placed database)
passed its placement, exceptions, constraints and SDC items. The floorplan
check (``make check-floorplan``) was also seen to fail on a damaged copy (a
wall flipped and one north pin moved west: three items failed). On the good
database it passed all 18 of its items, among them aspect,
utilization, core height, SRAM count, orientation, north-edge placement,
abutment, overlap, keep-outs, row taps, pin sides, north bank order, hub
position, flow layers, supply pin layers and scan flip-flops.

A rebuild from a clean clone of commit 74dc2a3 by ``.ci/run`` (8 threads, 23
minutes for the whole CI test) gave the same placement figures to the last
digit.

5 Not checked
=============

No clock tree, routing, extraction or full sign-off check was run on this
database.
