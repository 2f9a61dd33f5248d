.. ----------------------------------------------------------------------------
.. p5_closure.rst: power grid, scan ends, hold rounds and sign-off
.. ----------------------------------------------------------------------------

########################################################
P5: power grid, scan chain ends, ECO rounds and sign-off
########################################################

1 Purpose
=========

Run P5 takes the frozen RTL through every stage again, to close the four
misses of run P4 at their causes: the static drop and the supply-via DRC
rules (a new power grid), the slew, capacitance and four-state misses of the
scan tails (chain ends chosen at stitching), and hold at FF (repair rounds
after the final route). Its stages ran at 8 threads with the scripts of
commit ``671e120`` (synthesis to route from ``117b1fa``, whose stage inputs
differ only as the last paragraph says).

2 Causes and fixes
==================

Power grid. The static drop of P4 peaked at a tag SRAM, whose supply pins
were fed by a single M5 strap, and the grid was fed over 12 M9 straps only.
Its M5 to M8 via stacks drew M6 pads as tall as the 1.6 um M8 straps, which
broke the deck's 640 nm maximum M6 width and the V7 enclosure. The new grid
(specification, section 12) adds M7 straps, so that every step is a via array
between crossing straps, and makes every M9 strap a pin. Grids were compared
on the P4 placement with the flow's own drop analysis (``make ir``) and the
per-instance power of the P4 sign-off run. The table below lists the trials
(drop on VDD, VSS).

=================================================================  ======  ======
Grid (pair pitches in um)                                          VDD     VSS
=================================================================  ======  ======
M7 added at 5.4, M5 5.4, M6 5.4, M8 and M9 10.8, tag SRAM M5 2.16  4.24%   2.37%
tag SRAM M5 at 1.08                                                2.77%   2.09%
and M6 at 2.7                                                      2.63%   1.43%
and M5 at 2.7                                                      1.55%   0.95%
M5 at 1.62, M6 2.7                                                 1.37%   0.95%
M5 at 1.62, M6 2.7, with the SRAM power corrected                  1.55%
and M7 at 2.7 (chosen)                                             1.31%   1.28%
M5 at 2.7 and 0.216 um wide, M6 2.7, M7 2.7, corrected             1.42%
=================================================================  ======  ======

The first five rows took the specification's SRAM figures alone as the
SRAMs' power. Sign-off adds them to the SRAMs' Liberty power, and the rows
marked corrected do so too. A sparser M7 (10.8 um) read 3.22% in the first
setting, so M7 carries real current between M6 and M8. On the P5 placement the same analysis read
0.81% and 0.89% with the P4 power table and 0.50% and 0.55% with the timer's
power at 20% input activity. A DRC run of the kit's deck on two clipped
windows of the new grid (a tag SRAM and a row SRAM edge) found no marker
inside the windows in a rule that stock blocks do not break.

Scan chain ends. In P4 the ECO relinked each chain's end on the routed
design, to a reset register chosen by chain order, and no repair followed,
so nine outputs drove wires across the block (984 ps of slew) and chain 2
ended on a register whose reset waits for its enable. Now the stitching
after global placement ends each chain on the register with a plain
synchronous reset (``$_SDFF_``) that lies nearest its ``scan_out`` pin, and
the port buffers and electrical repair of placement follow. The chain ends
lie 8.6 um (chain 15) to 436.9 um (chain 14) from their pins, because the
chains of the eastern groups hold only eastern registers, and repair buffers
those wires. The relink is gone from the ECO.

Hold. After the route of P5, hold read -5.9 ps at FF and +0.4 ps at TT
(setup +44.1 ps at SS). The ECO stage repairs at SS, TT and FF on extracted
parasitics with a 12 ps hold and 25 ps setup margin, legalizes the new cells
among locked neighbours and routes the changed nets among the old wires. Its
first attempt extracted in the same session, which drops the router's
patches, and the router's first pass then read 1,771,443 markers at 70%
(``eco.log`` of that attempt) and was stopped. With the parasitics from a
session of their own, the second attempt stopped on a scan-enable pin
without access point (DRT-1231), on a net that the repair had not touched.
The third attempt also routed the nets of every cell within 1 um of a
changed cell, 44,255 of 97,829 nets. Its first pass (two router iterations)
left 3,500 markers, and the router's further passes never cleared them: the
count read 3,500 from the 5th to the 64th pass (``eco.log`` of that attempt,
excerpt in ``runs/reports/p5_eco_route_attempts.txt``). After that repair
and route the flow's extraction read setup +38.2 ps at SS, hold +10.7 ps at
FF and +17.3 ps at TT, with 13 slew or capacitance misses, on a layout that
still held the markers. Incremental routing was therefore given up, and the
ECO stage routes every net again from the guides, as in P4, which costs
about 70 minutes at 8 threads on this grid against about 10 for the repair
itself. The ECO database of the third attempt was lost when its make process
was stopped (make deleted the target), so the stage ran a fourth time with
the full reroute.

Exceptions. The reset exceptions reached the reset of about 5,000 registers
in shift mode through the test bypass, wider than their reason. The shift
constraints now hold the reset pins high, as the interface specifies, and a
sign-off run of sdc, exceptions and constrained with the new constraints (on
the P4 database) counted 11 exceptions over 316 of 67,178 timed endpoints,
against 10 over 10,322 before.

Global route. One of 1,080 hold buffers of the global-route repair found no
site within the legalizer's default reach. Legalization there now allows
the same 1,500 sites and 300 rows as after the tree.

3 Results
=========

The stage summaries gave the figures below. Times are in ps, setup is at SS
and hold at FF, func mode with scan enable and test mode free, as the flow
times them. The last column is the ECO stage after its full reroute.

=============================  =========  ==========  ============  ==========  ==========
Figure                         Placement  Clock tree  Global route  Routed      After ECO
=============================  =========  ==========  ============  ==========  ==========
Setup WNS at SS                +58.6      +29.8       +11.7         +44.1       +46.5
Hold WNS at FF                 -9.9       +3.1        +6.7          -5.9        +8.6
Hold WNS at TT                                                      +0.4        +17.5
Cells without taps and fill    87,434     97,357                                99,778
Hold buffers added                        6,444       1,080                     1,336
Utilization                    52.45%
Overflow, router markers                              0             0           0
=============================  =========  ==========  ============  ==========  ==========

Global route used M2 35%, M3 38%, M4 22%, M5 11%, M6 13% and M7 below 1%.
The denser supply straps took M3 from 36% to 38%, and the detailed router
needed 70 minutes against 42 in P4 (29,433 markers after its first pass,
5,179, 3,882, 130 and 0 after the next). The ECO's full reroute took 55
minutes (29,700, 5,313, then 1 and 0).

No complete sign-off run was made of P5 in this session. Partial runs, each
with its own output folder, judged the final database
(``runs/reports/p5_signoff_partial.txt``). They are listed below.

===========================================  ========  =============================================
Checks                                       Result    Figures
===========================================  ========  =============================================
slack, corners, parasitics                   pass      setup +46.5 ps SS, hold +8.6 ps FF and +17.5 ps
                                                       TT, both modes
clocks                                       pass      clock slew 39.0 ps, port skew 44.9 ps
electrical                                   fail      14 pins over the 320 ps slew limit at SS
grid, power, ir                              pass      0.69% VDD, 0.73% VSS; 112.8 mW
drc, routing, lvs                            pass      0 markers of rules that stock blocks do not
                                                       break, in the 98 of 490 windows that sign-off
                                                       checks; 0 router markers
sdc, exceptions, constrained                 pass      11 exceptions, 316 of 67,178 endpoints
size, structure, crossings, placement,       pass      goals 4 of 5, the drain goal needs the bench
macros                                                 figure that this partial run did not make
===========================================  ========  =============================================

The four-state run of the final netlist (``make four-state``) passes: every
``scan_out`` bit is known after reset, with the other control outputs. The
clock report of the routed database is in ``runs/reports/p5_clocks.txt``.

The frozen-database candidate is ``build/flow/6_final.odb`` of this run, with
sha256 ``c34e719b...8975a`` (``runs/reports/p5_checksums.txt``). It is not
frozen, because it is not signed off.

4 Open
======

* Electrical: 14 pins of one net in the register bank (``reg_bank/net6350``,
  a BUFx6f repair buffer with 59 loads) read 334 ps against the 320 ps slew
  limit. The ECO repaired slew before its full reroute, and the new wire of
  this net came out longer. It stands in ``signoff/pending``.
* The checks not named above were not judged on P5 in this session, and no
  run was recorded. The drc check ran on 98 of the die's 490 windows; the
  others were not checked. The record check, the second run and
  the clean-clone rebuild of the whole flow are not done.
* The flow's stages from synthesis to route ran with a settings file that
  held one more, unused, ECO setting and with stamps over the shift
  constraints too. Their stamps were renewed by hand after those edits, which
  do not reach the stages' outputs, so that they were not run again. The
  clean-clone CI of commit ``671e120`` rebuilt the placement with the same
  summary and scan-chain listing.
