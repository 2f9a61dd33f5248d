.. ----------------------------------------------------------------------------
.. c1_rebuild.rst: rebuilds of both releases from committed files
.. ----------------------------------------------------------------------------

###################################
Runs C1 to C3: rebuilds of releases
###################################

1 Run C1, clean clone
=====================

Run C1 rebuilt both levels from a clean clone of commit ``2c14dea`` on an
empty build folder, with ``make gds`` and then ``make signoff`` at 8
threads. The clone stood outside the project's folder, so the sign-off
``lock`` check had no lock beside it and printed N/A on both levels. The
figures below were read from the run's logs and sign-off output, which
were not kept.

The original level took 3 h 18 min from synthesis to GDS. The detailed
route and the ECO's reroute read the same router markers as runs P5 and
P9, and the databases, DEF and netlists of both levels repeat the sha256
of runs P9 and K1.

=================================  ==============================================  ========
Stage                              Router markers by pass                          Repeats
=================================  ==============================================  ========
Detailed route                     29,433, 5,179, 3,882, 130, 0                    P5
ECO reroute                        28,445, 3,996, 2,422, ..., 0                    P9
Kit ECO reroute                    31,598 after the first pass, ..., 0             K1
Kit fix route among old wires      485, ..., 0                                     K1
=================================  ==============================================  ========

The checksums of the final files are compared with the released ones
below.

==================  ============================  =============================
File                C1 against the release        Cause of a difference
==================  ============================  =============================
``6_final.odb``     equal (``ce905bd7...cdc1``)
``6_final.def``     equal
``6_final.v``       equal
``6_final.gds``     differs (``24058b0e...``)     time of writing in the headers
``7_final.odb``     equal (``4ed67d89...3ab5``)
``7_final.def``     equal
``7_final.v``       equal
``7_final.gds``     differs                       time of writing in the headers
==================  ============================  =============================

The own checks of both levels passed, self-tests included: scan shift on
16 chains, four-state, layout 6 of 6 (utilization 52.45% placed, 55.25%
and 55.88% routed, SLVT share 13.78% and 13.64%), the black-box view test
within 7.3 ps and 4.1 ps, the idle-gating proof, the kit test of 70 checks,
and the banned-cell and SRAM-place checks. The sign-off runs gave the
verdicts below, each with the record check at 22 of 22 figures within 2%.

=====================  ===============  ==========  =========  ==========  ==========
Level                  Verdict          Passed      Setup SS   Hold FF     Power
=====================  ===============  ==========  =========  ==========  ==========
``levuka_tue``         SIGNOFF PASS     29          +49.858    +8.316      112.81 mW
``levuka_tue_eco``     SIGNOFF PASS     30          +29.216    +9.06       113.86 mW
=====================  ===============  ==========  =========  ==========  ==========

The kit fix stage was killed once by the kernel's out-of-memory handler,
because it ran beside the original level's sign-off run. Its detailed
route peaks near 40 GB on the 47 GB machine. It was resumed from the kit
ECO's database and repeated K1's router markers. ``make signoff`` runs the
levels one after the other and never meets this, but no routing stage may
run beside a sign-off run on this machine.

2 Run C2, empty build folder
============================

Run C2 rebuilt both levels with ``make gds`` at 8 threads in this
repository's checkout, from an empty build folder on a new machine, with
the stage scripts of release 1.0 (``flow/gds.py`` aside, section 3), and
then ran the views, the own checks and the release runs of both levels
(section 5). Its figures come from the stage logs and the files named
below.

The stages and their router markers are listed below, with the peak
memory that the router printed and the end time of each stage.

=====================  ===================================  =========  ========
Stage                  Router markers by pass               Peak (GB)  Ended
=====================  ===================================  =========  ========
synthesis, placement                                                   16:07
clock tree, global                                                     16:17
route                  29,433, 5,179, 3,882, 130, 0         37.3       17:17
ECO (reroute)          28,445, 3,996, 2,422, 109, 0         40.7       18:21
fix, final, GDS        nothing to repair                               18:26
kit ECO (reroute)      31,598, 4,106, 2,650, 105, 3, 3, 0   41.7       19:47
kit fix (route)        485, 58, 55, 6, 2, 2, 0              40.7       20:21
kit final, GDS                                                         20:22
=====================  ===================================  =========  ========

The original level took 2 h 31 min from synthesis to GDS, against C1's
3 h 18 min on another machine, and the kit ECO 1 h 56 min more. The kit fix
stage read hold -5.0 ps at FF at its start and repaired 122 nets, as in
K1. The router's own peak memory is given; the
stage's other sessions take less.

The checksums of the final files are compared with the released ones
below.

===================  ===========================================  ==================
File                 sha256 in C2                                 Against the release
===================  ===========================================  ==================
``6_final.odb``      ``ce905bd7...cdc1``                          equal to P9
``6_final.def``      ``8d0ae53f...3776``                          equal to P9
``6_final.v``        ``87965dc4...6def``                          equal to P9
``6_final.gds``      ``8c5c8b68...3fd1``                          no header dates
``7_final.odb``      ``4ed67d89...3ab5``                          equal to K1
``7_final.def``      ``637f7763...a3a3``                          equal to K1
``7_final.v``        ``fe964884...1b6b``                          equal to K1
``7_final.gds``      ``454a84b6...a2a5``                          no header dates
===================  ===========================================  ==================

The full checksums are in runs/reports/c2_checksums.txt.

3 GDS without time stamps
=========================

KLayout wrote the date and time of each stream into the library header and
into the header of every structure, so no two streams of one database were
equal. ``flow/gds.py`` now saves with ``gds2_write_timestamps`` off, which
writes zero dates, and C2 streamed both levels so. ``make gds-compare``
streamed each level's DEF a second time with the dates and a third time
without them, compared the flow's GDS with the first by strmcmp and with the
third byte for byte (runs/reports/c2_gds_compare.txt).

=============  ==================  =========================  ===============
Level          Shapes (strmcmp)    Bytes that differ          Second stream
=============  ==================  =========================  ===============
original       equal               1,694 at equal size        same bytes
ECO            equal               1,624 at equal size        same bytes
=============  ==================  =========================  ===============

The bytes that differ are fewer than the 24 date bytes of each header (121
and 116 headers). ``make gds-compare-selftest`` removed one shape from a copy
of the original level's GDS, and strmcmp found the difference. The views
of both levels were built again from C2's databases. Every text view is
equal to the committed one, and the DEF, netlist and SPEF checksums are
unchanged, so only the GDS line of each ``SHA256SUMS-large`` changed.

4 DRC draws
===========

Sign-off drc runs the kit's deck on the share of the die that the command
draws, 98 of its 490 windows in each run, and ``--seed N`` draws others. C2
ran ``signoff run signoff/levuka_tue.toml --only drc --seed N`` on the
original level's GDS, each with its own ``--out`` under
``build/signoff/drc``, for the default draw and for the seeds listed below.
Each run checks only the windows that it draws, and its reports do not name
them, so the runs together show no count of the die that was checked.

The runs on the original level are listed below.

=========  =====================  ================
Draw       Judged markers         Stock markers
=========  =====================  ================
seed 1     0 (drc pass)           200,850
seed 2     0 (drc pass)           203,220
seed 3     0 (drc pass)           203,816
seed 4     0 (drc pass)           202,624
seed 5     0 (drc pass)           202,310
seed 6     0 (drc pass)           204,810
seed 7     0 (drc pass)           203,229
default    0 (drc pass)           203,099
=========  =====================  ================

On release 1.0, seeds 1 and 2 ran the same way on the ECO level
(``signoff/levuka_tue_eco.toml``), beside the drc check of its release run
of section 5.

=========  =====================  ================
Draw       Judged markers         Stock markers
=========  =====================  ================
seed 1     0 (drc pass)           202,731
seed 2     0 (drc pass)           204,896
release    0 (drc pass)           205,901
=========  =====================  ================

No run found a marker of a rule that stock blocks do not break. Each run
found about 200,000 markers of the 17 rules that stock blocks break too,
which the command does not judge.

5 Own checks and release runs
=============================

The own checks of both levels passed on C2's databases, and every
self-test failed as it must (runs/reports/c2_own_checks.txt and
c2_own_checks_eco.txt). The release runs of release 1.0.1 then gave the
verdicts below (runs/reports/release_101_levuka_tue.txt and
release_101_levuka_tue_eco.txt, figures in c2_signoff_figures.txt).

=====================  ============  ======  =========  =========  =========
Level                  Verdict       Passed  Setup SS   Hold FF    Power
=====================  ============  ======  =========  =========  =========
``levuka_tue``         SIGNOFF PASS  30      +49.858    +8.316     112.81 mW
``levuka_tue_eco``     SIGNOFF PASS  31      +29.216    +9.06      113.86 mW
=====================  ============  ======  =========  =========  =========

Both record checks found 22 of 22 figures within 2%, the lock and rebuilt
checks passed, and the ECO level's frozen check passed its six items.
The first start of the original level's release run stopped at once with
an error of the size check: ``build/flow/1_synth_bus.v``, which ``make
signoff-original`` builds and ``make gds`` does not, was missing. It was
built with ``make build/flow/1_synth_bus.v`` and the run started again. The
two release runs ran side by side at 5 threads each, beside the ECO
level's views, own checks and drc draws, at up to 44 GB in all, close to the machine's 47 GB.

6 Run C3, cut during the kit fix stage
======================================

Run C3 rebuilt release 1.0's two levels from an empty ``build/flow`` with
``make gds`` and then ``make kit-gds``, at 8 threads, beside the own
checks of run L2 (6 threads, runs/l2_low_power.rst, section 8). Its
figures were read from the stage logs while the run went on. The machine
was replaced during the kit fix stage, and the build folder and its logs
were lost with it, so the run has no kit-level final files.

=====================  ===================================  =========  ========
Stage                  Router markers by pass               Peak (GB)  Ended
=====================  ===================================  =========  ========
synthesis to grid                                                      16:55
placement                                                              16:58
clock tree, global                                                     17:05
route                  29,433, 5,179, 3,882, ..., 0         37.05      18:02
ECO (reroute)          28,445, 3,996, 2,422, 109, 0         40.8       19:06
fix, final             nothing to repair                               19:11
kit ECO (reroute)      31,598, 4,106, 2,650, 105, 3, 3, 0              20:48
kit fix (route)        stopped: machine replaced
=====================  ===================================  =========  ========

The fix stage started at setup +49.9 ps at SS and hold +8.3 ps at FF and
+16.6 ps at TT, as in C2. The original level's final database, DEF and
netlist repeat the sha256 of runs P9 and C2 (``ce905bd7...cdc1``,
``8d0ae53f...3776`` and ``87965dc4...6def``). The kit ECO's router
markers repeat K1's and C2's pass for pass. The kit fix stage, the kit
level's final files and their checksums were not reached. The GDS of the
original level was not streamed, since ``make kit-gds`` does not need it.

7 Run C4, original level to global routing
==========================================

Run C4 rebuilt release 1.0's original level from an empty build folder on
the machine that replaced C3's, with ``make groute`` at 8 threads, beside
the first stages of run L3 (runs/l3_low_power_rebuild.rst). It stopped
after global routing by plan: on this machine one detailed route of a
level takes about three hours, so release 1.0's route and ECO could not
follow L3's route and repair in the same session, with one routing stage
at a time.

=====================  ========
Stage                  Ended
=====================  ========
synthesis, floorplan   21:12
grid                   21:15
placement              21:31
clock tree             21:37
global route           21:50
=====================  ========

The global route read setup +11.7 ps at SS and hold +6.7 ps at FF
(build/flow/reports/groute_summary.txt), the figures of run P5's global
route (P5 record, section 3). All 15 SRAMs are ``FIXED`` in its
database. The later stages' placers leave fixed instances where they are,
but release 1.0's final DEF was not rebuilt here to show it.
Its DEF, written from the database with ``write_def``, is the release 1.0
side of the SRAM-place check in run L3's record, section 5.
