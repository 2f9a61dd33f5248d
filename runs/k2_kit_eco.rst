.. ----------------------------------------------------------------------------
.. k2_kit_eco.rst: kit ECO of the P10 database (K2)
.. ----------------------------------------------------------------------------

###############################################
K2: the kit update's ECO of the P10 database
###############################################

1 Purpose
=========

Run K2 makes the ECO level of release 1.2. It is the kit update's ECO of
run P10's final database, run by the same ``make kit-gds THREADS=8`` right
after P10's final stage, with the stage scripts of commit ``e1d191e``.

2 Kit ECO stage
===============

The start timed as follows on P10's extraction with the updated Liberty
(``7_eco_summary.txt``)::

    [INFO FLW-0100] routed: setup 14.9 ps at SS, hold 8.7 ps at FF, 17.9 ps at TT
    [INFO FLW-0133] 10463 banned instances replaced

The repair inserted 89 buffers in 57 nets for slew and 340 hold buffers for
511 endpoints, 19,410 nets lost their wires and 1,972 clock nets kept
theirs. The reroute from the guides gave 29,698 markers after the first
pass, then 3,870, 2,519, 74, 13, 11, 11 and 0, in 82 minutes at a peak of
41.1 GB. The stage ended at 08:18.

The table below compares the stage's own figures with run K1's.

=============================  ==========  ==========
Figure (flow's extraction)     K1          K2
=============================  ==========  ==========
Setup WNS at SS, start (ps)    +37.7       +14.9
Setup WNS at SS, after (ps)    +29.2       +16.8
Hold WNS at FF, after (ps)     -5.0        +3.7
Hold WNS at TT, after (ps)     +2.9        +12.3
Banned instances replaced      13,787      10,463
Router markers                 0           0
=============================  ==========  ==========

The start is 23 ps slower at SS than K1's, and the stage leaves setup
under the specification's 20 ps and hold at FF under its 5 ps. The kit fix
stage, which repairs to 24 ps of setup and 9 ps of hold, is the next step.
Why P10's database loses more setup on the updated kit than P9's did was
not read.

3 Not run
=========

The run was stopped once the kit ECO stage had written its database, so
that the original level's sign-off could run, since no routing stage may
run beside it. The kit fix, final and GDS stages, the views, the own
checks and the sign-off run of the ECO level did not run.
