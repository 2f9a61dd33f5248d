.. ----------------------------------------------------------------------------
.. p7_closure.rst: slew after the ECO's reroute (P6, P7) and sign-off
.. ----------------------------------------------------------------------------

#####################################################
P6 and P7: slew after the ECO's reroute and sign-off
#####################################################

1 Purpose
=========

Runs P6 and P7 close the one miss that run P5 left, the slew of one net
after the ECO's full reroute. Both start from the routed database of P5
(stages from synthesis to route unchanged, scripts of commit ``117b1fa``)
and run the ECO stage again. P6 added a slew and capacitance margin to the
ECO's repair and missed on another net; P7 repairs against a design-wide
slew limit under the cells' own, and a new stage after the ECO repairs what
the reroute still leaves and routes only the changed nets. Both ran at 8
threads.

2 Causes and fixes
==================

P6, the ECO with a margin. The ECO stage of commit ``594469a`` repairs with a
15% slew and 10% capacitance margin before its full reroute. It inserted 12
buffers in 11 nets before and 1,336 hold buffers, as in P5, and routed every
net again from the guides in 65 minutes (29,743 router markers after the
first pass, 5,182, 3,671, 122, 1, 1 and 0 after the next; peak memory
40.5 GB). The P5 net came out clean, but 29 load pins of another net,
``group[4].bank_group/row_merge/net5740`` (a BUFx24 placement repair buffer
with 112 loads), read 349.6 ps against the 320 ps limit at FF and 326.8 ps
at TT (partial sign-off run of ``electrical`` and ``slack`` on its final
database; setup +32.6 ps at SS, hold +8.4 ps at FF).

Cause. Two things hid this net from the repair. Timed one corner a session,
as sign-off does, its worst load read 305.8 ps before the ECO and 317.0 ps
after it at SS, but 349.6 ps at FF: the wire's own slew at the far loads is
larger at FF than at SS on this net. ``repair_design`` judges a net's load
slews at the slow corner only, and its ``-slew_margin`` does not apply to
them, so the net was under its limit in the repair's view both before and
after the reroute (``repair_design`` in a three-corner session of the routed
P5 database found 11 nets and left this one at 305.8 ps). The reroute then
moved the load slews of the three 112- to 125-pin merge nets by up to 14%
(``group[3]``'s from 382 ps to under the limit, ``group[4]``'s up), so which
of them misses changes from run to run.

P6, repair after the reroute. A new stage after the ECO (``flow/fix.tcl``,
``make fix``) reads the parasitics of the ECO's result, extracted in a
session of their own, and repairs with a design-wide slew limit below the
tightest limit missed, by the ECO's slew margin (272 ps), so that a net
whose FF slew misses is caught at SS. Existing cells are locked, new ones
are legalized among them, and only the nets whose pins changed or moved
lose their wires and are routed again among the old ones. On the P6 ECO
database it inserted 24 buffers in 21 nets and resized 4 cells, and 57 nets
lost their wires. Its route stopped ten minutes in with DRT-1231 on
``group[3].bank_group/port_writer/write_row[17]$_SDFF_PN0_/SE``, the same
untouched scan-enable pin as the second ECO attempt of P5. The router's
error names only its code, so the stage now reads the pin from its own log,
destroys the wires of that pin's net and routes again, at most three times.
The second route passed that pin and read 1,257 router markers after its
first pass and 514 after the second, 15 and 12 minutes each at 8 threads,
and then stopped with DRT-1231 on another scan-enable pin
(``group[3].bank_group/input_fifo/storage[31]$_DFFE_PP_/SE``). Routing a few
nets among the old wires therefore took as long as routing all of them
again, and the attempt was stopped (``fix.log`` of that attempt kept in the
build cache, not committed).

P7, the fix at the ECO. The cause lies in the ECO's own repair, so the ECO
stage of commit ``56b96e2`` sets a design-wide limit of the cells' 320 ps
less a 20% margin (256 ps) before ``repair_design`` and ``repair_timing``,
and sets the cells' limit again before the reroute and its reports. A net
that reads 256 ps at SS and gains the 14% that P6's net gained from SS to FF
and through the reroute ends at 292 ps. The fix stage stays after the ECO
and writes its start unchanged when nothing misses.

Settings. ``flow/settings.tcl`` gained ``kit_max_slew`` and a 20% slew
margin, which only the ECO and fix stages read. The stamps of the stages
from synthesis to route were renewed by hand after that edit, so that they
were not run again.

3 Results
=========

The ECO and fix stage summaries gave the figures below (the flow's own
extraction, func mode, setup at SS and hold at FF and TT).

=============================  ==========  ==========  ==========  ==========
Figure                         P5 routed   P5 ECO      P6 ECO      P7 ECO
=============================  ==========  ==========  ==========  ==========
Setup WNS at SS (ps)           +44.1       +46.5       +32.6       +48.5
Hold WNS at FF (ps)            -5.9        +8.6        +8.4        +0.9
Hold WNS at TT (ps)            +0.4        +17.5       +17.4       +6.3
Slew buffers before the hold               3           12          211
Hold buffers                               1,336       1,336       1,336
Nets torn and rerouted                     1,317       1,324       1,477
Electrical misses after                    14          29          0
Cells without taps and fill    98,439      99,778      99,787      99,986
Router markers                 0           0           0           0
=============================  ==========  ==========  ==========  ==========

P7's ECO reroute took 73 minutes at 8 threads (29,509 markers after the
first pass, 5,201, 3,811, 155, 10, 5, 5 and 0 after the next; peak memory
41.0 GB). The fix stage found no miss and wrote its start unchanged.

Hold at FF fell from the repair's +12 ps target to +0.9 ps through the
reroute, where P5 and P6 lost 3.4 to 3.6 ps. The ECO log warns that the
repair timed new nets without estimated parasitics (EST-0027, wire load
models instead), and P7's repair made 211 such nets before its hold repair,
against 3 and 12 in P5 and P6. The worst hold path of the sign-off run at FF
(func mode, +0.9 ps) is a scan link with no cell between the two registers,
``binning/slice[2].stage/bundle_out[165]`` to ``ingest/out_record0[60]``
(SI), whose capture clock arrives 40 ps after its launch clock on another
leaf. The full reroute destroys and redraws the clock nets too, so the skew
that the hold repair saw is not the skew after the reroute. That is the
second suspect. Neither was confirmed in this session.

The whole sign-off run of the P7 final database (``signoff run
signoff/levuka_tue.toml --record``, 39 minutes at 8 threads, with the own
checks in a parallel ``make -k own-checks``) ends in SIGNOFF PASS: 28 checks
pass and none is pending. Setup +48.5 ps at SS, hold +0.9 ps at FF, +6.3 ps
at TT and +16.8 ps at SS (both modes alike), clock slew 39.9 ps, port skew
43.8 ps, drop 0.69% VDD and 0.73% VSS, 112.8 mW, 0 drc markers of non-stock
rules in the 98 of 490 windows checked, 11 exceptions over 316 of 67,178
endpoints, 99,986 placed cells, 13,691 um2 of cells. The five worst paths of
each mode and corner are in ``runs/reports/p7_worst_paths.txt`` (``make
worst-paths``), the own checks in ``runs/reports/p7_own_checks.txt`` and the
black-box view test in ``runs/reports/p7_views_check.txt``. The final views'
checksums are in ``runs/reports/p7_checksums.txt``.

4 Open
======

* Hold margin at FF: +0.9 ps against +5 ps. The next ECO run keeps the
  clock nets' wires through the reroute and times the repair's new nets with
  global-route parasitics, and the P7 database is not frozen until the margin
  holds.
* Incremental routing: two routes of the fix stage on the P6 database
  stopped on scan-enable pins without access point (DRT-1231) and took as
  long as a full reroute; the ECO keeps the full reroute.
* The clean-clone rebuild of the whole flow was not done. A second whole
  sign-off run (own output folder) passes, with the record check: 22 of 22
  figures within 2% of runs/signoff.csv (``runs/reports/p7_signoff.txt``).
