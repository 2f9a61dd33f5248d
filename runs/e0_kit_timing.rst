.. ----------------------------------------------------------------------------
.. e0_kit_timing.rst: the P5 database timed on the updated kit
.. ----------------------------------------------------------------------------

###############################################
E0: the P5 final database on the updated kit
###############################################

1 Purpose
=========

Run E0 times the final database of run P5, before any change, with the kit
update of the specification's section 15, so that the ECO's start is known.
``make kit-sta-all`` ran one session a corner and mode: it extracts the
parasitics with the updated rules, reads the updated Liberty, and times the
banned cells, which the database still holds, with their original Liberty.
P5 is not signed off, so E0 is the start of an ECO of that database and not
yet of a frozen one.

2 Results
=========

The timing is listed below in ps (``runs/reports/e0_kit_timing.txt``).

======  ======  =========  ==========  =====================  ===================
Corner  Mode    Setup WNS  Hold WNS    Failing endpoints      Slew violations
======  ======  =========  ==========  =====================  ===================
SS      func    +26.8      +29.8       0                      31
SS      shift   +822.1     +30.1       0                      31
TT      func    +202.7     +17.8       0                      22
TT      shift   +927.0     +17.8       0                      22
FF      func    +257.3     +8.7        0                      48
FF      shift   +982.6     +10.6       0                      48
======  ======  =========  ==========  =====================  ===================

The added wire capacitance takes 19.7 ps of the 46.5 ps of setup slack at SS
that sign-off read on the installed kit, so the setup margin of 20 ps is
still met before the ECO. The slew violations count every pin over its
Liberty limit with the updated RC, the register-bank net of the P5 record
among them. No capacitance limit is missed.

The database holds 13,769 banned instances, all LVT: 12,990 ``BUFx2`` (4,928
of them hold buffers), 770 AOI and OAI cells of four inputs or more
(``OAI22x1`` 457, ``AOI22x1`` 155, ``AOI211x1`` 102, ``AOI221x1`` 56), 8
``CKINVDCx5p33`` of the clock tree and one ``BUFx4f``. By unit they fall in
the bank groups (914 to 1,216 each), the top level (2,030, port and repair
buffers), binning (751), ingest (337), the register bank and port (291),
the governor (192) and completion (70).

3 Open
======

The ECO itself (``make kit-gds``) was not run. A trial of its replacement
step on the P4 database replaced 9,693 banned instances and left 19,346
nets to route again.
