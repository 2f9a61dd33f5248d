.. ----------------------------------------------------------------------------
.. p1_first_trial.rst: first synthesis and placement at six groups
.. ----------------------------------------------------------------------------

##########################################
P1: first synthesis and placement, G = 6
##########################################

1 Purpose
=========

The first full-size synthesis and placement counted the cells and checked
timing at 850 MHz on the designed floorplan, so that NUM_GROUPS could be set
from real figures. The RTL was the first complete version with NUM_GROUPS = 6,
the state of the first commit of the RTL.

2 Results
=========

The synthesis report (``synth_cells.txt``) and the placement summary
(``place_summary.txt``) gave the figures below.

=========================== ==========
Figure                      Value
=========================== ==========
Synthesized cells           98,747
Flip-flops                  17,772
SLVT share after synthesis  21.1 %
Placed cells                99,234
Cell area                   14,194 um2
Die                         529.20 x 105.84 um
Utilization                 51.40 %
Setup WNS, SS, func         +79.3 ps
Hold WNS, FF, before CTS    -13.2 ps
=========================== ==========

Per unit, a bank group synthesized to about 10,200 cells (row issue 2,633,
input FIFO 2,097, age queue 2,051, reorder buffer 1,322, row merge 1,210, port
writer 913) and the hub to about 37,000 (governor 13,280, register bank 7,059,
ingest 6,589, binning with its slices 8,521, completion 1,553). The plan
estimated 6,000 a group and 14,000 for the hub. Most of the difference is
multiplexing in front of flip-flops, because the library has no enable
flip-flop, and the 33 token buckets of the governor.

3 Decision
==========

The cell count is about twice the estimate of 50,000, so the smallest group
count that meets the core height rule is the nearest. At G = 5 the outline
formula gives a core about 93 um tall, above the 90 um minimum, so
NUM_GROUPS was set to 5 (run P2). Hold misses are before the clock tree and
are left to the hold repair after it.

4 Not checked
=============

No clock tree, routing or sign-off check was run on this database.
