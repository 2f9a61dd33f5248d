.. ----------------------------------------------------------------------------
.. p3_clock_tree.rst: clock tree and global route on the P2 placement
.. ----------------------------------------------------------------------------

################################################
P3: clock tree and global route from P2
################################################

1 Purpose
=========

The first clock tree and global route were run on the placed database of P2
to measure hold repair, port-register arrival, clock slew and routing
congestion before detailed routing. The stages are ``make cts`` and ``make
groute`` (``flow/cts.tcl``, ``flow/groute.tcl``), at 4 threads.

2 Cause and fix during the run
==============================

In the first attempt the SRAM clock pins hung on leaf nets of the register
tree. Each SRAM clock pin loads 25 fF, so it became the latest point of its
group, and every SRAM input, which needs 50 ps of hold at every corner, called
for hold buffers: 5,550 of them. The SRAMs have at least 330 ps of setup slack
on their inputs and 730 ps on their outputs, so each SRAM clock pin now gets its
own BUFx12 tapped one level above its nearest leaf buffer, which clocks it
earlier. Hold buffers fell to 2,562 with setup unchanged. In the same attempt
the tree's long-wire repair placed SLVT buffers on the trunk, so SLVT cells are
barred while the tree is built, which keeps clock buffers LVT.

3 Results
=========

The stage summaries (``runs/reports/p3_cts_summary.txt`` and
``runs/reports/p3_groute_congestion.txt``) gave the figures below. Times are
in ps.

============================================ ============= =================
Figure                                       After CTS     After global route
============================================ ============= =================
Setup WNS / TNS at SS, func                  +53.7 / 0     +15.7 / 0
Hold WNS at FF                               +6.3          +5.2
Hold buffers                                 2,562         2,656
Clock buffers                                1,963
Mean insertion delay, SS / FF                439 / 286
Port registers against the mean, SS          -21.2 / +27.2
Port registers against the mean, FF          -13.8 / +25.0
Worst clock slew, tree / clock pin, SS       113 / 86
Overflow, M2 to M7                                         0
Cells without taps                           93,267        93,362
Cell area without taps (um2)                               13,163
============================================ ============= =================

The port registers (2,450) lie within the 59 ps window of the mean arrival at
both corners. Layer use after global route is M2 34%, M3 29%, M4 20%, M5 4%,
M6 9% and M7 0%, with no overflow on any layer. The worst setup path after
global route runs from ``reg_bank/table_rate`` into a governor token bucket,
about 24 cells deep, at +15.7 ps.

4 Open
======

The clock slew limit of 60 ps is broken, at 113 ps inside the tree (one BUFx12
driving 12 to 21 BUFx8 over long wires in groups 0 and 4) and at 86 ps on the
clock-gate clock pins. The tree builder's slew setting changed nothing, and
repairing long wires after the tree at 60 um moved the worst to 102 ps but
raised the number of pins over the limit from 43 to 146. The next run should
build the gated subtrees with smaller clusters and place each group's clock
gate near the centre of its registers, which needs the group 0 registers kept
inside their slice. The clock-gate clock pins are about 200 ps ahead of their
registers, which sets the 291 ps reported skew. Slew at the typical corner,
which the sign-off limit names, was not measured because no TT library was
loaded.

Detailed routing, extraction and the sign-off timing checks were not run.
