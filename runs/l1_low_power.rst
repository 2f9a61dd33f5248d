.. ----------------------------------------------------------------------------
.. l1_low_power.rst: the low-power level levuka_tue_lp (L1)
.. ----------------------------------------------------------------------------

##############################################################
L1: the low-power level levuka_tue_lp on the updated kit
##############################################################

1 Purpose
=========

Run L1 builds the low-power level of the specification's section 17 from
synthesis on the updated kit (``make lp``, 8 threads), on release 1.0's
outline, pins and SRAM places, and judges the plan at the clock tree before
routing. The level's RTL is ``designs/levuka_tue_lp.json`` (rtl/ with the
changed units of rtl_lp/), and no file that release 1.0.1's stages read was
changed.

2 Synthesis, floorplan and placement
====================================

Synthesis first stopped in its netlist check with 1,033 undriven wires,
because ``flow/synth.tcl`` inserts ``BUFx2`` pass buffers, which the update
bans and its Liberty no longer holds. The level's settings take ``BUFx3``.
Placement then stopped at ``set_dont_use``, which named the banned cells that
the updated Liberty lacks, and the level's settings drop them from the list.

The floorplan takes the outline, rows, every SRAM's place and every pin's
shape from release 1.0's floorplan database. Its north pin order equals
release 1.0's. The table below compares the placement with release 1.0's
(run P5, equal to P9 to placement).

=========================  ==============  ==============
Figure                     P5/P9           L1
=========================  ==============  ==============
synthesized cells          86,753          87,285
clock gates                5               104
placed cells               87,434          87,371
utilization                52.45%          52.97%
setup WNS at SS (ps)       +58.6           +50.1
hold WNS at FF (ps)        -9.9            -8.7
=========================  ==============  ==============

3 Clock tree
============

The tree stage was built four times, each on the cause the one before
showed.

* Tree 1 put the SRAM gates (``ICGx2``) on the SRAM leaf buffers' taps. The
  flow's slew repair then chained nine ``BUFx12`` behind each gate, toward
  the SRAM's origin, and hold at the SRAM inputs read -275 ps at FF. The
  stage was stopped in its hold repair.
* Tree 2 sized the SRAM gates to ``ICGx8DC`` and placed each at its SRAM's
  clock pin, which gave +81.8 ps of hold at the pin that had failed. It also
  moved each register gate to the tap that balances its registers against
  the branch's mean arrival, after the slew repair, and its new tap wires
  left 74.8 ps of slew at a gate's clock pin. Setup read +2.5 ps at SS on
  ``reg_bank/table_rate`` to the governor's token buckets, whose registers
  arrive about 70 ps before the branch's mean.
* Tree 3 moved the taps ahead of the slew repair and balanced each gate
  against the branch's registers within 40 um of it. The clock pin slew fell
  to 51.0 ps and setup rose to +5.7 ps, and the clk_core port's wire buffer,
  which the builder had put 80 um into the die, had 74.5 ps at its input.
* Tree 4 moves that buffer to the port, after the build, and gave the
  clock slews of release 1.0 (51.0 ps at a register's clock pin and 56.1 ps
  at a tree buffer's input, at SS on placement parasitics).

========================  =========  =========  =========  =========
Figure (cts_summary)      P9         Tree 2     Tree 3     Tree 4
========================  =========  =========  =========  =========
cells                     97,357     94,465     95,192     95,810
hold buffers              6,444      3,431      4,156      4,771
dummy loads               1,444      1,510      1,510      1,510
setup WNS at SS (ps)      +29.8      +2.5       +5.7       +9.0
hold WNS at FF (ps)       +3.1       +4.5       +7.5       +5.7
mean latency at SS (ps)   452.2      531.3      534.4      536.0
port registers at SS      -10.8 to   -40.1 to   -43.2 to   -42.9 to
(ps from the mean)        +38.0      +17.4      +21.2      +21.3
clock pin slew (ps)       47.3       74.8       51.0       51.0
clock tree slew (ps)      56.7       74.5       74.5       56.1
========================  =========  =========  =========  =========

The gates add a level to the gated branches, so the mean insertion at SS
rose by 84 ps over P9's. The port registers stay within 43 ps of the mean,
inside the 59 ps of the specification. Of the 84 register gates, 32 took
another tap in tree 4 and the rest kept the builder's. The gates' arrivals
came within 6.0 ps of their targets on average and 31.8 ps at most
(``cts_gate_taps.txt``). The chains cross from one gate's
registers to another's in 127 of 15,444 links (``make lp-chain-links`` on
tree 4), against the 5,981 that ordering by place alone would have given.
The worst setup path of every tree runs from ``reg_bank/table_rate`` to the
governor's token buckets, as in release 1.0.

4 Power before routing
======================

``make lp-power-estimate`` ran the sign-off power check's workload
simulation on a tree stage's netlist (the check then stops at extraction,
since the stage has no routed wires) and timed the power at TT with wires
estimated from placement. The same estimate on release 1.0's original tree
stage read 112.04 mW, 0.8 mW under that level's sign-off figure (112.81 mW,
runs/reports/l1_power_estimate_p9_tree.txt), so the estimate was taken as a
fair guide.

==================  ==================  ==========  ==========
Group (mW)          Release 1.0 (K1)    Tree 2      Tree 4
==================  ==================  ==========  ==========
macro               70.81               59.31       59.31
clock               16.35               10.63       10.67
sequential          16.65               10.37       10.36
combinational       10.05               9.63        9.89
cell                43.05               30.63       30.92
total               113.86              89.94       90.23
==================  ==================  ==========  ==========

Tree 4's estimate (runs/reports/l1_power_estimate_tree4.txt) is 5.8 mW
under the total goal and 5.7 mW under the cell goal, more than the 1 mW by
which the estimate read low on release 1.0, so the plan went on to routing
without the dummy loads held in reserve.

5 Global route
==============

Global routing left no overflow, with setup +11.2 ps at SS and hold +9.7 ps
at FF on its estimates (P9: +11.7 ps and +6.7 ps), so timing was taken as
nearly met and detailed routing started.

6 Detailed route
================

The router cleared its markers in five passes (30,935, 5,575, 4,212, 159,
then 0), as P9's did (29,433 to 0), in 1 h 37 min against P9's 55 min, at a
peak of 37.8 GB. On the extracted wires the routed level read setup
+19.7 ps at SS and hold -3.6 ps at FF and +5.0 ps at TT (P9: +44.1, -5.9
and +0.4 ps), so the ECO stage repairs it and routes it again.

The sign-off power check on the routed database before its ECO
(``signoff run signoff/levuka_tue_lp.toml --only power``, its ports renamed
as the final stage does, runs/reports/l1_route_power.txt) read 90.94 mW in
all, of which 31.35 mW in standard cells (clock 10.66, sequential 10.37,
combinational 10.32, macro 59.59), 5.1 and 5.3 mW under the goals.

The same database passed the sign-off checks that read the netlists
(``--only equiv,rtl,structure,crossings,gatesim``): the synthesized netlist
equals the RTL, the routed netlist equals the synthesized one with scan off,
and every bench run passes on both from three random starts and from all
ones (runs/reports/l1_route_checks.txt).

7 ECO
=====

The ECO's repair found 233 slew misses and one setup and 1,170 hold
endpoints under its aims. It inserted 275 slew buffers and 1,099 hold
buffers, changed 1,284 routed nets, and then routed every signal net again
from the guides, keeping the wires of 2,257 clock nets. The router cleared
its markers in eight passes (31,665, 4,857, 3,331, 89, 7, 6, 6, then 0) in
2 h 21 min at a peak of 41.1 GB, the longest route of the project so far.
On the extracted wires the fix stage then read:

===================  =========  =========
Figure (ps)          Routed     After ECO
===================  =========  =========
setup WNS at SS      +19.7      +21.8
hold WNS at FF       -3.6       +3.6
hold WNS at TT       +5.0       +14.0
===================  =========  =========

The hold figure at FF is under the stage's aim of 9 ps, so the fix stage
repairs the paths under it and routes the nets it changes.

8 Fix, final stage and sign-off
===============================

The fix stage repaired 21 nets under its slew aim of 256 ps, resized one
cell for setup and added 2 hold buffers, and routed the 46 nets it changed
in five router passes (924, 461, 444, 1, then 0 markers) in 1 h 02 min.
The final stage and the GDS followed. The views were written from the final
database (``make views-lp``) and committed, and the black-box test of the
views passes within 3.6 ps (runs/reports/l1_own_checks.txt).

The whole sign-off run (``signoff run signoff/levuka_tue_lp.toml --record``,
37 min 55 s, runs/reports/l1_signoff_record.txt) passed 28 checks and failed
one. Its figures went into runs/signoff.csv.

==============================  ==============  ==============
Figure (sign-off, run L1)       Value           Limit or goal
==============================  ==============  ==============
power on the workload           91.12 mW        at most 96.0
standard-cell power             31.53 mW        at most 36.6
macro power                     59.59 mW
setup WNS at SS                 +24.8 ps        at least 0
hold WNS at SS                  -6.7 ps         at least 0
hold WNS at TT                  +0.4 ps         at least 0
hold WNS at FF                  +1.6 ps         at least 0
placed cells                    97,633
utilisation                     56.0%
IR drop                         0.74%
DRC, LVS, routing               pass
==============================  ==============  ==============

The one failing path runs from ``scan_in[7]`` to the scan input of an age
queue entry in group 1, in both modes at SS:

.. code-block:: text

    scan_in[7] (in)                  0.5067   input delay from the reference register
    input6569/Y (BUFx3_ASAP7_75t_L)  0.5413
    wire8293/Y (BUFx16f_ASAP7_75t_L) 0.5779
    .../entry[20][3]$_DFFE_PP_/SI    0.5960   arrival
                                     0.6027   required
                                    -0.0067   slack (VIOLATED)

The port budgets count from the register whose clock arrives nearest the
mean (``at_mean_arrival``), which the SDC chooses when it is read. The ECO
and fix stages read the SDC before the extracted wires, so they chose an
earlier register and saw this path about 22 ps better than sign-off did,
and they judge hold at TT and FF only. Both stages belong to release 1.0's
flow and stay as they are. The level gets a hold stage of its own
(``flow/lp/hold.tcl``, ``make lp-hold``) between the fix and final stages.
It reads the SDC after the wires and repairs hold at all three corners to
the fix stage's 9 ps aim. On the fix stage's database it read -4.9 ps at
SS, 1.2 ps at TT and 1.6 ps at FF, close to sign-off's -6.7, 0.4 and 1.6 ps,
added 4 hold buffers and tore 8 nets. Its route, the final stage, the views
and a new sign-off run were still to run at the end of this record, so the
miss stands in signoff/pending.

A second ``make`` started by the scan-link report ran the same hold stage
for a few minutes beside it and was stopped, and its output shares the
stage's log, so that log is not a clean record of the stage.

The own checks passed on the final database of the fix stage: banned cells,
SRAM places and pins, the layout checks, four-state, scan shift and its
self-test, the views' black-box test and its self-test, the level's four
proofs, mutants 29 and 94, and the kit check (runs/reports/l1_own_checks.txt).
Of the 15,444 scan links, 127 join registers behind different clock gates
(runs/reports/l1_chain_links.txt).

The hold stage's route did not finish, and the build folder of this run was
not kept. Run L2 (runs/l2_low_power.rst) rebuilt the level from an empty
build folder with stages of its own after the clock tree.
