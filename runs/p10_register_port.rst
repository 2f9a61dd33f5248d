.. ----------------------------------------------------------------------------
.. p10_register_port.rst: original level with the repaired port (P10)
.. ----------------------------------------------------------------------------

#######################################################
P10: the original level with the repaired register port
#######################################################

1 Purpose
=========

Run P10 lays out the original level again from synthesis with the register
port that every level now shares (commit ``e1d191e``). The port's
acknowledge synchronizer has its first stage cleared by ``rst_core_n``, the
port passes a request on only after two clk_reg edges and loads its fields
only while idle, and the flow puts a scan multiplexer in front of the one
flop with an asynchronous clear. ``make kit-gds THREADS=8`` runs the
original level's stages and then the kit ECO of its final database
(run K2). The build folder held no stage of the new RTL.

2 Function checks on the RTL
============================

``signoff run signoff/levuka_tue.toml --only
lock,design,bench,coverage,mutants`` on the RTL, with tb/pending empty::

    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 549 s
            note: survivor 19 (all): rtl/levuka_tue.v:69: group[0].bank_group.clock_gate.test_enable stuck at 0
            note: survivor 20 (all): rtl/tue_clock_gate.v:12: group[4].bank_group.clock_gate.enable stuck at 1 ...
            note: survivor 24 (all): rtl/tue_reorder_buffer.v:121: '!stored_empty' stuck at 1 ...
            note: survivor 94 (control): rtl/tue_governor.v:100: 'count == 2'd2' stuck at 1 ...

Both runs of ``+test=resets`` pass. Coverage is 100% of lines and 99.66% of
branches, and 27 of 30 and 19 of 20 mutants are caught. The survivors are
the changes of the earlier survivors 18, 19, 23 and 94 under new numbers,
and the own proofs answer them as before (``gate-idle``,
``governor-grant``, ``mutant-94`` and ``test-enable``, each with its
self-test, all pass).

3 Placement failure
===================

The first placement stopped in legalization::

    [INFO DPL-0035]  wire8874
    [ERROR DPL-0036] Detailed placement failed.

A copy of the stage that wrote its database on failure showed the cause.
``wire8874`` is a BUFx12 repair buffer on an input pin's net, placed at
(7.56, 95.86) um, above the core's top edge (95.04 um) in the columns of the
clk_reg strip. The stage joins cells inside the strip's box to its fence,
but this one lay outside the box, so it was not joined. The strip is an
exclusive fence and the SRAMs fill the north edge east of it, so no legal
site lay within the legalizer's reach. Every stage now joins a cell to the
strip's fence by its x position alone. The strip held 388 cells of 57 um2
in its 1,675 um2, so it has room for them. The second placement passed.

4 Floorplan check
=================

``make check-floorplan`` failed once on the new placement::

    FAIL scan_flops: 1 flops without scan: reg_port/acknowledge_sync/first_stage

The check looked for ``scan_en`` itself on the multiplexer's select, but
placement had put the port's input buffer between them. It now traces the
select back through buffers to the port, and passes (18 of 18). Its new
self-test bypasses the multiplexer in a copy of the placed database and
requires the check to fail on that flop, which it does.

On the placed database the stitcher listed 83 clk_reg registers on chain 15,
with the synchronizer's first stage at position 39, ahead of its second
stage. The sign-off crossings and structure checks pass on it (6 of 6 and
7 of 7), so the multiplexer in front of the synchronizer is accepted in the
functional mode. The scan shift simulation of the placed netlist passes::

    SCAN SHIFT count: flops 15,465, on chains 15,465
    SCAN SHIFT PASS: 16 chains, 15465 registers, 27703 bits compared over 2698 shifts

5 Stages
========

The stages ended as listed below, with the figures from their reports.

=====================  ========  ===================================================
Stage                  Ended     Figures
=====================  ========  ===================================================
synthesis              03:07     86,923 cells, 15,465 flops
placement              03:39     87,492 cells, 52.46%, setup +55.9 ps, hold -10.8 ps
clock tree             03:43     setup +40.0 ps, hold +6.6 ps, mean insertion 464.0 ps
global route           03:49     94,729 cells, setup +10.8 ps, hold +9.3 ps
detailed route         04:59     0 markers, 64 min, peak 37.0 GB
=====================  ========  ===================================================

Setup is at SS and hold at FF. The router's markers by pass were 28,560,
5,033, 3,796, 130, 2 and 0.

6 ECO and fix stages
====================

The ECO stage read setup +35.9 ps at SS and hold -2.8 ps at FF and
+10.0 ps at TT on the routed extraction. It inserted 191 buffers in 142
nets for slew and 1,111 hold buffers, 1,412 routed nets changed, and every
signal net but 1,991 clock nets was routed again from the guides: 28,542
markers after the first pass, then 3,940, 2,515, 58, 4, 4 and 0, in 80
minutes at a peak of 40.5 GB (K1's was 75 minutes). The stage ended at
06:32 with setup +32.0 ps at SS and hold +8.6 ps at FF and +18.2 ps at TT
(``6_eco_summary.txt``). The fix stage found nothing under its margins and
changed no cell, and the final stage ended at 06:39 with 102,621 cells.

7 Final database and sign-off
=============================

The GDS was streamed at 08:22 and the views written at 08:31
(``make views-commit``). ``make signoff-original-record THREADS=8`` then ran
the level's own checks and the whole sign-off run with ``--record``, with no
routing stage beside it. It ended at 09:44::

    SIGNOFF PASS levuka_tue: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run's figures: setup +27.9 ps and hold +8.6 ps (worst over the corners),
power 111.57 mW, drain 333.2 entries per group, 86,923 synthesized cells,
wire 595,630 um (runs/reports/p10_signoff.txt). The five worst paths of each
mode and corner are in runs/reports/p10_worst_paths.txt: the setup limit at
SS is the input ``cpl_ready`` into the completion register, as in run P9.

Every own check passed but one (runs/reports/p10_own_checks.txt). The scan
shift simulation of the final netlist counts 15,465 flops, all on the 16
chains, and shifts them as listed; its three self-tests (a swapped link, a
group's test enable tied low, the synchronizer's first stage taken off its
chain) fail as they must. The layout check failed on ``pin_order``::

    FAIL pin_order: 616 lines differ from doc/north_pins.csv, first line 311

The pin placer put group 1's 308 north pins one track (0.096 um) west and
group 2's one track east of the places in the committed pin-order file,
which came from an earlier netlist; groups 0, 3 and 4 kept theirs. A
comparison of the pin shapes in P10's abstract with those of the earlier
committed abstract (run P9's) found 940 of 1,981 pins moved: those 616
north pins, and all 324 south pins by 0.192 um (two tracks) west, in the
same order. The west pins and the outline are unchanged. Pin order and sides are unchanged, and
``north_order`` passed. ``make pin-order`` wrote the file again from P10's
final database, equal to the view ``levuka_tue_north_pins.csv``, and
``make check-layout`` then passed 6 of 6 on the same database. The whole own
check target was not run again.

Checksums of the final files are in runs/reports/p10_checksums.txt.
