.. ----------------------------------------------------------------------------
.. p8_closure.rst: hold margin after the ECO's reroute (P8, P9), sign-off and freeze
.. ----------------------------------------------------------------------------

#####################################################################
P8 and P9: hold margin after the ECO's reroute, sign-off and freeze
#####################################################################

1 Purpose
=========

Runs P8 and P9 close the one margin that run P7 missed, hold at FF
(+0.9 ps against +5 ps). P8 is built from an empty build folder with the
stage scripts of commit ``dcc5e24``, at 8 threads (``make route``, then
``make gds``). The stages from synthesis to route are those of P5 and P7;
the ECO and fix stages are new. P9 runs the ECO of commit ``8fec1eb`` on the
routed database of P8.

2 P8: kept clock wires and a timing repair after the reroute
=============================================================

Two changes went into P8.

* The ECO keeps the clock nets' wires through its full reroute, unless the
  repair changed a clock net's pins. In P7 the worst hold path after the
  reroute was a scan link with no cell between two leaves, and the reroute
  drew the clock nets again after the hold repair had timed them.
* The fix stage after the ECO repairs setup and hold on the parasitics of
  the ECO's result, extracted in a session of their own, where a sign-off
  margin is missed at SS, TT or FF. It aims 4 ps above the sign-off margins
  (``fix_setup_margin`` 24 ps, ``fix_hold_margin`` 9 ps in
  ``flow/settings.tcl``), places the new cells among locked neighbours and
  routes only the changed nets. Its slew repair now always aims at the
  design-wide limit of 320 ps less 20%, as the ECO's does.

The base stages repeat P5. The detailed route read 29,433 router markers
after its first pass, 5,179, 3,882, 130 and 0 after the next, and the
routed database timed as P5's did (setup +44.1 ps at SS, hold -5.9 ps at FF
and +0.4 ps at TT on the flow's extraction), so the stages from synthesis
to route rebuild P5 from committed files at 8 threads.

The ECO repeats P7's repair to the cell: 211 buffers in 152 nets and 5
resized cells for slew, then 1,336 hold buffers, whose repair ended at
+12.0 ps of hold over all corners on the route's parasitics, and 1,477 nets
torn. Its reroute kept the wires of 2,042 clock nets and routed the rest
from the guides in 62 minutes (28,947 router markers after the first pass,
4,008, 2,634, 68, 5, 5, 6 and 0 after the next; peak memory 40.5 GB), 11
minutes less than P7's.

=============================  ==========  ==========
Figure (flow's extraction)     P7 ECO      P8 ECO
=============================  ==========  ==========
Setup WNS at SS (ps)           +48.5       +51.6
Hold WNS at FF (ps)            +0.9        +1.3
Hold WNS at TT (ps)            +6.3        +6.9
Electrical misses              0           0
Router markers                 0           0
=============================  ==========  ==========

Keeping the clock wires moved hold at FF by 0.4 ps only, so the clock
reroute was not the cause of P7's loss.

The fix stage found no electrical miss and 8 endpoints under its 9 ps aim.
It inserted 17 buffers in 14 nets (the nets between the design-wide 256 ps
and the cells' 320 ps) and 7 hold buffers, and 44 nets lost their wires.
Its route among the old wires stopped with DRT-1231 on the untouched pin
``group[0].bank_group/port_writer/write_data[73]$_SDFF_PN0_/SE``; the stage
tore that pin's net (``net1676``, the scan enable) and routed again. The
router then read 589 markers after its first pass, 286, 288, 230 and then
229 in each of the remaining 59 passes (28.5 minutes, peak memory 40.6 GB),
and the stage failed with FLW-0114. Of the 229 markers, 190 are shorts and
spacing between signal nets on M2 to M4 across the die, and 26 are
spacing between kept clock wires and the supply rails. Routing a few nets
among the old wires failed for the third time (P6 twice, P8), so the fix
stage's timing repair is kept for a start that needs it, but the closure
may not rely on it.

3 Cause of the hold loss
========================

The worst hold endpoint at FF after the P8 ECO is the one of P7,
``ingest/out_record0[60]$_DFFE_PP_/SI`` (+1.35 ps), fed with no cell
between by ``binning/slice[2].stage/bundle_out[165]``. Timing the P8 ECO
database at FF in two sessions, once with the parasitics of the route before
the ECO (the repair's view) and once with the ECO's own extraction, gave:

=====================================  ===============  =================
Figure                                 Repair's view    After the reroute
=====================================  ===============  =================
Net ``binning/slice[2].stage/_028_``   3 pins, 16.9 fF  3 pins, 1.7 fF
Slew at the launch register's QN       93.3 ps          16.3 ps
Clock to QN                            56.2 ps          29.9 ps
Hold slack                             +33.1 ps         +1.35 ps
=====================================  ===============  =================

The slew repair had split that net, moving most of its loads behind a new
buffer, but the timer kept the net's extracted wire to all its old loads,
because parasitics read from a file are not estimated again when the
repair changes a net, and the new nets had none (EST-0027). The hold repair
therefore saw a slow launch and left the path alone. The capture clock
arrives 40 ps after the launch clock on this path in both views.

Fix. The ECO and fix stages run ``estimate_parasitics -placement`` before
reading the extraction (commit ``8fec1eb``). The extraction then replaces
the estimate on the nets that it holds, and a net that the repair changes or
creates is estimated again from placement. In a trial session on the P8
routed database with this order, the slew repair inserted 217 buffers in
152 nets with no EST-0027 warning, the split net read 0.43 fF of wire, and
the same path read +0.7 ps at FF, where the reroute gave +1.35 ps.

4 P9: the ECO with placement estimates
======================================

P9 runs the ECO of commit ``8fec1eb`` on the P8 routed database. With the
placement estimates, its slew repair inserted 217 buffers in 152 nets and
resized 5 cells, its hold repair found 1,313 endpoints under the 12 ps aim
and inserted 1,319 hold buffers, with no EST-0027 warning, and 1,463 nets
were torn. Its reroute kept the wires of 2,042 clock nets.

The reroute took 67 minutes at 8 threads (28,445 router markers after the
first pass, 3,996, 2,422, 109 and 0 after the next; peak memory 41.1 GB).
The ECO stage summary (flow's extraction, func mode) gave:

=============================  ==========  ==========  ==========
Figure                         P7 ECO      P8 ECO      P9 ECO
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           +48.5       +51.6       +49.9
Hold WNS at FF (ps)            +0.9        +1.3        +8.3
Hold WNS at TT (ps)            +6.3        +6.9        +16.6
Slew buffers before the hold   211         211         217
Hold buffers                   1,336       1,336       1,319
Nets torn and rerouted         1,477       1,477       1,463
Electrical misses              0           0           0
Cells without taps and fill    99,986      99,986      99,975
Router markers                 0           0           0
=============================  ==========  ==========  ==========

Hold at FF fell from the repair's +12 ps aim to +8.3 ps through the
reroute, as in P5 and P6 (3.4 to 3.6 ps), and both hold margins and the
setup margin are met on the flow's extraction.

The fix stage found no miss at the start (setup +49.9 ps at SS, hold
+8.3 ps at FF and +16.6 ps at TT, no electrical miss) and wrote its start
unchanged; the final and GDS stages followed.

The whole sign-off run of the P9 final database (``signoff run
signoff/levuka_tue.toml --record``, 27 minutes at 8 threads, with the own
checks in a parallel ``make -k own-checks``) ends in SIGNOFF PASS: 28 checks
pass and none is pending. Setup +49.9 ps at SS; hold +8.3 ps at FF, +16.6 ps
at TT and +29.4 ps at SS, the same in both modes; clock slew 40.0 ps; port
skew 44.7 ps at SS; no slew or capacitance miss (worst slew 224 ps of
320); drop 0.69% VDD and 0.73% VSS; 112.8 mW; 0 drc markers of non-stock
rules in the 98 of 490 windows checked (the rest unchecked); 11 exceptions
over 316 of 67,178 endpoints; 13,700 um2 of cells. The check lines and the
own checks are in ``runs/reports/p9_signoff.txt``, the five worst paths of
each mode and corner in ``runs/reports/p9_worst_paths.txt`` and the
checksums of the final views in ``runs/reports/p9_checksums.txt``. The worst
hold path at FF is now a scan link inside bank group 0,
``reorder_buffer/head_item[75]`` to ``row_merge/age_queue/entry[48][4]``
(SI).

A second whole sign-off run of the same database, in its own output folder
and without ``--record``, ends in SIGNOFF PASS with 29 checks passed, the
record check among them (22 of 22 figures within 2% of runs/signoff.csv).

The P9 routed database is frozen (releases record, section 5.1).

5 Open
======

* Incremental routing among the old wires failed three times (P6 twice,
  P8); the ECO keeps its full reroute, and the fix stage's timing repair is
  not relied on.
* The ECO to GDS of P9 ran once. A rebuild of the same commits from an empty
  build folder, and its sign-off, was not compared with P9's figures.
