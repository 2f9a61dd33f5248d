.. ----------------------------------------------------------------------------
.. e1_kit_timing.rst: the frozen P9 database on the updated kit
.. ----------------------------------------------------------------------------

###################################################
E1: the frozen P9 database on the updated kit
###################################################

1 Purpose
=========

Run E1 times the frozen routed database of run P9, before any change, with
the kit update of the specification's section 15, so that the start of the
ECO release is known. It repeats run E0 (which timed the P5 database) on the
database that the ECO starts from. ``make kit-sta-all
KIT_STA_DB=build/flow/6_final.odb THREADS=4`` ran one session a corner and
mode: it extracts the parasitics with the updated rules, reads the updated
Liberty, and times the banned cells, which the database still holds, with
their original Liberty.

2 Results
=========

The timing is listed below in ps (``runs/reports/e1_kit_timing.txt``).

======  ======  =========  ==========  =====================  ===================
Corner  Mode    Setup WNS  Hold WNS    Failing endpoints      Slew violations
======  ======  =========  ==========  =====================  ===================
SS      func    +37.7      +29.9       0                      0
SS      shift   +819.5     +30.6       0                      0
TT      func    +206.2     +16.3       0                      0
TT      shift   +926.1     +18.6       0                      0
FF      func    +261.8     +8.1        0                      0
FF      shift   +983.9     +10.2       0                      0
======  ======  =========  ==========  =====================  ===================

The added wire capacitance takes 12.2 ps of the 49.9 ps of setup slack at SS
that sign-off read on the installed kit, and 0.2 ps of hold at FF, so the
start meets the setup margin of 20 ps and the hold margin of 5 ps before
the ECO. No slew or capacitance limit is missed: the ECO's repair against a
design-wide slew limit 20% under the cells' own leaves room for the added
capacitance (E0 found 31 to 48 slew violations on the P5 database).

The database holds 13,787 banned instances: 12,977 ``BUFx2`` (4 of them
SLVT; 4,913 are hold buffers), 770 AOI and OAI cells of four inputs or more
(``OAI22x1`` 457, ``AOI22x1`` 155, ``AOI211x1`` 102, ``AOI221x1`` 56), 32
``BUFx4f``, and 8 ``CKINVDCx5p33`` of the clock tree. By unit they fall in
the bank groups (920 to 1,214 each), the top level (2,035, port and repair
buffers), binning (765), ingest (337), the register bank and port (291),
the governor (195) and completion (70).

3 First start of the ECO
========================

``make kit-gds`` was started on the frozen database at the end of the
session, so that its first stage could be seen; it could not finish
before the session's end, and its database is not kept.

The first start stopped after the swap, at the repair, with EST-0104
(inconsistent parasitics state): the ECO stage estimates every net from
placement before reading the extraction (run P9), and the swap edits the
database outside the resizer. ``flow/kit_swap.tcl`` now estimates every net
again and reads the start's extraction again after its edits; it is read
by the kit ECO alone, so the frozen database's stages are unchanged.

The second start then replaced all 13,787 banned instances (12,973
``BUFx2`` by ``BUFx3``, 4 SLVT ``BUFx2`` by ``BUFx3``, 32 ``BUFx4f`` by
``BUFx6f``, 8 clock-tree ``CKINVDCx5p33`` by ``CKINVDCx6p67``, and 770 AOI
and OAI cells by the AO or OA of the same structure and an ``INVx1``;
``build/flow/reports/kit_swap.txt``). Its repair found 57 slew misses
(92 buffers in 57 nets) and 429 hold endpoints under the 12 ps aim (129
hold buffers), and the legalization among the locked cells moved the
half-perimeter wire length from 520,167 to 535,085 um (+3%). The session
ended during its net tear and reroute, so no routed, extracted or signed-off
figure of the ECO exists yet.

4 Outcome
=========

Run K1 ran the ECO release to its end and signed it off on the updated kit
(runs/k1_kit_eco.rst).
