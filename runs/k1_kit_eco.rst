.. ----------------------------------------------------------------------------
.. k1_kit_eco.rst: the kit update's ECO of the frozen P9 database (K1)
.. ----------------------------------------------------------------------------

#################################################################
K1: the kit update's ECO of the frozen P9 database, release 1.0
#################################################################

1 Purpose
=========

Run K1 makes release 1.0, the ECO design on the updated kit of the
specification's section 15. It starts from the frozen routed database of run
P9 (``build/flow/6_final.odb``, sha256 ``ce905bd7...cdc1``, checked before the
run) and runs ``make kit-gds THREADS=8``: the kit ECO stage (extraction with
the updated rules, replacement, repair, legalization among locked cells,
reroute), the kit fix stage, the final stage and the GDS. The updated kit is
``make kit`` of the installed kit. The build folder held the P9 stages from
the session before, so no frozen stage ran again (their content stamps were
unchanged).

2 Kit ECO stage
===============

The start timed as run E1 found it (setup +37.7 ps at SS, hold +8.1 ps at FF
and +16.3 ps at TT, on the P9 extraction with the updated Liberty). The swap
replaced all 13,787 banned instances as the table below lists
(``build/flow/reports/kit_swap.txt``).

=========================  ==========================  ===========  ======
Banned                     Replacement                 Inverter     Count
=========================  ==========================  ===========  ======
``BUFx2`` (LVT)            ``BUFx3``                   none         12,973
``BUFx2`` (SLVT)           ``BUFx3``                   none         4
``BUFx4f``                 ``BUFx6f``                  none         32
``CKINVDCx5p33``           ``CKINVDCx6p67``            none         8
``OAI22x1``                ``OA22x2``                  ``INVx1``    457
``AOI22x1``                ``AO22x1``                  ``INVx1``    155
``AOI211x1``               ``AO211x2``                 ``INVx1``    102
``AOI221x1``               ``AO221x1``                 ``INVx1``    56
=========================  ==========================  ===========  ======

The repair then inserted 92 buffers in 57 nets for slew and 129 hold buffers
for 429 endpoints under the ECO's hold aim of 12 ps, and the legalization
raised the half-perimeter wire length from 520,167 to 535,085 um (+3%).
25,230 nets changed and lost their wires, and every signal net but 2,006
clock nets was routed again from the guides: 31,598 router markers after
the first pass, then 4,106, 2,650, 105, 3, 3 and 0, in 75 minutes at a peak
of 41.5 GB. The stage took 102 minutes.

The reroute cost more hold than in run P9, as the stage's own extraction
shows below (``7_eco_summary.txt``).

=============================  ==========  ==========
Figure (flow's extraction)     Start       After ECO
=============================  ==========  ==========
Setup WNS at SS (ps)           +37.7       +29.2
Hold WNS at FF (ps)            +8.1        -5.0
Hold WNS at TT (ps)            +16.3       +2.9
Electrical misses              0           0
Router markers                 n/a         0
=============================  ==========  ==========

In P9 the reroute took 3.7 ps of hold from a repair of 1,536 cells. Here
13,787 cells were replaced and 9,339 moved by legalization after the hold
repair had timed them in their old places, so the repair's view of the
short paths was further from the routed result. The hold loss was not traced
to single paths in this run.

3 Kit fix stage
===============

The first start of the kit fix stage stopped at once with STA-122:
``set_dont_use`` named ``A2O1A1Ixp33_ASAP7_75t_L``, a banned cell that the
updated Liberty no longer holds. The ECO stage had not met this because it
reads the banned cells' own Liberty for the start's instances. The kit fix
stage now runs ``flow/kit_fix.tcl``, which marks only the dont-use cells
found in the loaded Liberty (125 are not) and then runs the fix stage as it
is, so the frozen stages' scripts are unchanged.

The second start read the ECO's result on its own extraction (hold -5.0 ps
at FF, +2.9 ps at TT), inserted 10 slew buffers in 9 nets and 52 hold
buffers for 58 endpoints under its 9 ps aim, and routed the 122 changed
nets among the old wires: 485 router markers after the first pass, then 58,
55, 6, 2, 2 and 0, in 38 minutes. It is the first route among old wires on
this design that ended clean (runs P6 and P8 did not). The stage took 51
minutes, and the final and GDS stages two.

4 Sign-off
==========

``signoff run signoff/levuka_tue_eco.toml --record`` on the final database
gave the verdict and figures below (``runs/reports/k1_signoff.txt``). The
own checks of the ECO release ran beside it (``make check-kit check-banned
check-srams`` with their self-tests, ``check-layout``, ``four-state`` and
``scan-shift`` on the ECO netlist, and ``make views-eco-check``).

The run ended in SIGNOFF PASS of levuka_tue_eco with 29 checks passed and
none pending (antenna, rebuilt, levels, faults and record had nothing to
judge; the record was written). Its figures are listed below against the
original level's sign-off of run P9.

=============================  ===============  ===============
Figure                         P9 (installed)   K1 (updated)
=============================  ===============  ===============
Setup WNS at SS, func (ps)     +49.9            +29.2
Hold WNS at FF (ps)            +8.3             +9.1
Hold WNS at TT (ps)            +16.6            +16.8
Hold WNS at SS (ps)            +29.4            +27.7
Port skew SS / TT / FF (ps)    44.7/37.1/34.7   45.7/40.9/38.1
Clock slew at TT (ps)          40.0             44.1
Worst slew (ps, limit 320)     224              218
IR drop VDD / VSS              0.69% / 0.73%    0.71% / 0.73%
Power on the workload (mW)     112.8            113.9
Cell area (um2)                13,700           13,984
Wire length (um)               607,654          629,612
=============================  ===============  ===============

The worst setup path at SS runs from the register bank's rate registers
into the governor's token buckets, and the worst hold path at FF is a scan
link in the ingest FIFO (``runs/reports/k1_worst_paths.txt``). The frozen
check counts 2,033 cells added, 770 removed, 13,017 resized and 9,339
moved, and 69,690 nets rerouted. ``make kit-clock-changes`` finds the 8
resized clock-tree dummy loads and no other change to the clock tree. When
legalized, four of them moved 0.108 um (two sites) in x, one moved 1.89 um
(seven rows) north and one was flipped in place
(``runs/reports/k1_clock_changes.txt``).

The first start of this sign-off run failed size and equiv: the synthesized
netlist, which both read, holds cells that the update bans, and the
updated Liberty lacks them. ``signoff/levuka_tue_eco.toml`` now gives each
corner the banned cells' own Liberty (``build/kit/banned``) as an extra
library. The final netlist holds none of them (``check-banned``: 0 of
101,253 instances).

A trial of the frozen check with every keep item showed that ports, pins,
pin order, outline, logic and clock tree hold, and netlist and placement do
not (18,274 netlist changes, 10,109 placement changes). The configuration
keeps the six that hold.

The release run (``signoff run signoff/levuka_tue_eco.toml --release``,
after the views were committed and listed for the rebuilt check) ended in
SIGNOFF PASS of levuka_tue_eco with 31 checks passed: the rebuilt check
found the committed views equal to the built ones, the frozen check passed
its six items, and the record check found 22 of 22 figures within 2%
(``runs/reports/release_levuka_tue_eco.txt``). The original level's release
run passed too, with 30 checks (``runs/reports/release_levuka_tue.txt``).

5 Failures in this run
======================

* The first start of the kit ECO in this session was killed by the kernel's
  out-of-memory handler 30 minutes in, during its reroute at 31.5 GB. A dry
  run of ``make signoff`` (``make -n``) had run its recursive make lines,
  which started a whole sign-off run of the original release beside the
  router. The run was restarted with nothing else heavy beside it.
* The kit fix stage's STA-122 and the sign-off's size and equiv errors
  (sections 3 and 4).
* ``make views-eco`` stopped at its first timing model: the view sessions
  read the SRAM Liberty from the updated kit's folder, which holds only the
  cell libraries. ``flow/views_common.tcl`` now keeps the SRAM views'
  installed paths.

6 Hold through the reroute
==========================

The ECO's hold repair ended at +12.0 ps at FF, its aim (``repair_timing``
in the stage log), and the fix stage read -5.0 ps after the reroute, a loss
of 17 ps. Run C2 repeated K1's kit ECO byte for byte (runs/c1_rebuild.rst),
so its intermediate files are K1's. ``make hold-trace TRACE_RUN=C2`` took the 50
worst hold endpoints at FF of the rerouted database (``7_eco.odb`` with the
kit fix stage's extraction) and timed each again on the parasitics that the
ECO's repair read: placement estimates under the start's extraction, on the
same cells and places (runs/reports/c2_hold_trace.txt). The trace loads the
FF corner alone and reads -1.9 ps at its worst endpoint, where the kit fix
stage's session with all three corners read -5.0 ps on the same
extraction. That difference was not traced, so the figures below are
differences between two views of one session type, not sign-off slacks.

=====================================  ==========
Change, routed minus repair (ps)       Mean of 50
=====================================  ==========
Hold slack                             -9.89
Arrival at the startpoint              +0.82
Data path after the startpoint         -0.43
Required time                          +10.28
Capture clock delay within it          +10.05
Hold time within it                    +0.23
=====================================  ==========

Every one of the 50 takes the same path in both views, and 42 hold no cell
that legalization moved or that the ECO added. Most are scan links from a
``QN`` pin straight into an ``SI`` pin in the ingest FIFO and the
completion tables, whose data paths the reroute left as they were. The loss
is in the capture clock, which arrives about 10 ps later, while the launch
clock moves by under 1 ps. Legalization moves and wire detours of the data
paths are therefore not the cause.

The ECO kept the wires of every clock net whose pins it did not change, but
the extractions show that 62 of the 1,967 clock nets carry other wires
after the reroute (``make hold-trace`` writes
runs/reports/c2_clock_redraw.txt). Eight of them hold a dummy load that the
swap resized, so the ECO tore and rerouted them. The other 54 kept their
pins, so only the detailed router can have redrawn them, in the repair
passes in which it rips up existing wires to clear its markers. The redrawn nets gained 4.6% of
capacitance and 4.8% of resistance on average, and the nets whose wires
stayed gained 0.5% from the rerouted signal wires beside them. Of the 50
endpoints, 45 have a redrawn clock net on the part of their capture clock
path that the launch clock does not share, and their capture clocks arrive
10.6 ps later on average. The other 5 arrive 4.8 ps later, through the
redrawn nets that both clocks share and through coupling.

The change that this points to is a hold repair that sees the clock wires
as they are after the reroute. The kit fix stage already is one: it read
the rerouted database's extraction (hold -5.0 ps at FF), added 52 hold
buffers and routed the 122 changed nets among the old wires without moving
a clock wire, and sign-off then read +9.1 ps. Keeping the clock wires
fixed during the reroute was not tried, because fixed wires stall this
router. No change is made to the kit ECO stage, since the next release
would meet the hold margin through the fix stage as K1 did.

7 Not done
==========

The kit ECO's route is a full reroute of the signal nets, not an
incremental route of the changed nets alone (section 2 and the
specification, section 15.6).
