.. ----------------------------------------------------------------------------
.. p13_register_port.rst: the original level of release 1.2, signed off (P13)
.. ----------------------------------------------------------------------------

#####################################################################
P13: the original level of release 1.2 with its routes at 14 threads
#####################################################################

1 Purpose
=========

The machine of runs P12 and L6 was replaced, and its build folder was lost
with it. Run P13 builds the original level ``levuka_tue`` with the repaired
register port from an empty build folder, with ``make
build/flow/6_final.gds build/flow/1_synth_bus.v THREADS=8
ROUTE_THREADS=14``, and signs it off. Every stage runs at 8 threads but the
sessions of the detailed router (route, ECO and fix stages), which run at
14. The stage scripts, RTL and design file are those of commit ``09ae831``
(commit ``7cc94ea`` adds only ``ROUTE_THREADS``), and the tree was that of
commit ``510cb7b``. Nothing else ran beside the stages but a rehearsal of
the four formal own checks and their self-tests on the RTL during
placement (all passed), and the clock report and a compressed copy of the
final database after the final stage. The
machine's 15 cores run at 2.0 GHz, as in run P12.

2 Synthesis to global route
===========================

=====================  ========  ===================================================
Stage                  Ended     Figures
=====================  ========  ===================================================
synthesis              15:25     86,923 cells, 15,465 flops
placement              15:45     87,492 cells, 52.46%, setup +55.9 ps, hold -10.8 ps
clock tree             15:52     94,729 cells, setup +40.0 ps, hold +6.6 ps, mean insertion 464.0 ps
global route           15:59     setup +10.8 ps, hold +9.3 ps
=====================  ========  ===================================================

The synthesized netlist and the global route database have P11's and
P12's checksums (``99fc683d...c0e4e7`` and ``c99644bf...beafa``), so every
figure up to here is theirs and P10's.

3 Detailed route at 14 threads
==============================

The detailed route ran from 15:59 to 17:39 (1 h 40 min, of it 5 min 15 s of
pin access and 1 h 32 min in the router), with the router's markers by pass
28,560, 5,033, 3,796, 130, 2 and 0, P10's and P12's. The router's peak was
38.7 GB and the machine's 39.2 GB. The routed database has P12's checksum
(``b4e60b7e...67d9``), so at 14 threads the route gives the bytes of the
route at 8 threads, 1.5 times as fast as P12's 2 h 28 min.

4 ECO and fix stages
====================

The ECO stage ran from 17:39 to 19:32 and repeated P10's stage in every
figure of its summary (``6_eco_summary.txt``): setup +35.9 ps at SS and
hold -2.8 ps at FF and +10.0 ps at TT on the routed extraction, 191
buffers in 142 nets for slew and 1,111 hold buffers, 1,412 routed nets
changed, and every signal net but 1,991 clock nets routed again from the
guides, with the router's markers 28,542, 3,940, 2,515, 58, 4, 4 and 0.
The router took 1 h 37 min at a peak of 42.4 GB (the machine: 43.1 GB),
against P10's 80 minutes at 8 threads on a faster machine. The stage ended
with setup +32.0 ps at SS, hold +8.6 ps at FF and +18.2 ps at TT, and
102,621 cells.

5 Final database and views
==========================

The fix stage found nothing under its margins (setup +32.0 ps at SS, hold
+8.6 ps at FF and +18.2 ps at TT on its extraction) and changed no cell.
The final stage and the GDS stream ended at 19:43 with 102,621 cells. The
final database, GDS, netlist and DEF have P10's checksums
(runs/reports/p13_checksums.txt), so P13's final database is P10's, byte
for byte. ``make views-commit`` wrote the views at 19:57, each equal to the
committed one. ``make clock-report`` gives P10's clock tables
(runs/reports/p13_clocks.txt).

6 Own checks and sign-off
=========================

From 19:57 the whole sign-off run and the level's own checks ran side by
side on the final database, with no routing stage beside them::

    signoff run signoff/levuka_tue.toml --out build/signoff/levuka_tue -j 10 --record
    make -k -j4 own-checks THREADS=2

The sign-off run ended at 20:47 (runs/reports/p13_signoff.txt)::

    SIGNOFF PASS levuka_tue: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are P10's: setup +27.9 ps and hold +8.6 ps (worst over the
corners), power 111.57 mW, drain 333.2 entries per group, 86,923
synthesized cells and wire 595,630 um. The 20 figures written to
runs/signoff.csv equal the rows that P10 wrote, so the file did not change.
Of the figures of the checks that the targets table reads, only the time of
one RTL simulation differs from P10's (runs/reports/p13_signoff_figures.txt).
The five worst paths of each mode and corner are P10's
(runs/reports/p13_worst_paths.txt). The bench runs ``+test=resets`` with
seeds 1 and 2 passed on the RTL and, in the gate-level check, on the
synthesized and the final netlist.

The own checks ended at 20:50 with exit status 0, every check and
self-test passing (runs/reports/p13_own_checks.txt):

- scan shift of the final netlist: 15,465 flops counted, all on the 16
  chains, 27,703 bits compared over 2,698 shifts; its three self-tests (a
  swapped link, group 0's test enable tied low, the synchronizer's first
  stage taken off its chain) fail as they must
- four-state, with its self-test
- layout, 6 of 6, ``pin_order`` included against the committed pin-order
  file, and its self-test failing all 6
- black-box timing of the views, within 7.1 ps at ``reg_rdata[16]``, and
  its self-test failing on the moved ``in_valid`` arc by -99.8 ps
- the four formal proofs on the RTL (clock gate idle, governor grant,
  mutant 94, test enable), each with its self-test

7 Archive of the final database
===============================

``make archive-original`` wrote the final database and netlist, compressed
(26.3 MB and 0.8 MB), with the checksums of the database, DEF and netlist
into ``archive/``. ``make archive-check`` unpacks both to their checksums and
holds the built files to them; its self-test fails on a changed checksum of
the database. With ``ORIGINAL_ARCHIVE=1`` a make into an empty build folder
restored the three files in 18 s, the DEF written again from the database
with P13's checksum, and then took the kit ECO stage's input stamp without
building any stage of the original level. Run K3 then started the kit ECO stage from it (runs/k3_kit_eco_archive.rst).

8 Times
=======

On this machine (15 cores at 2.0 GHz) the run took 4 h 20 min from
synthesis to the final GDS, of it 1 h 40 min in the detailed route and
1 h 53 min in the ECO stage, 14 min for the views, and 53 min for the
sign-off run and own checks side by side. The machine's memory peaked at
43.1 GB in the ECO stage's route.
