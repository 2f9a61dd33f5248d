.. ----------------------------------------------------------------------------
.. p4_first_layout.rst: first complete layout and sign-off run
.. ----------------------------------------------------------------------------

################################################
P4: scan, clock slew, detailed route and sign-off
################################################

1 Purpose
=========

Run P4 takes the frozen RTL through every stage to the GDS, with the scan
chains stitched and the clock slew repaired, so that the whole sign-off can
judge the routed design. Its stages ran at 8 threads with the scripts of
commit ``082b014``, from synthesis on, and ``make signoff-record`` judged the
result. The scan shift and the layout self-test failed to run at first, for
two faults of the own checks that the same commit mends, and were run again.
Attempts P4a to P4c stopped in placement or in the clock tree, and R3 was a
trial of the router on the database of run P3.

2 Causes and fixes during the run
=================================

Scan stitching first cut the clk_core registers into 15 stripes of equal
count without regard to the clock gates. Links then ran between registers of
different gate branches, whose arrivals differ by up to 250 ps, and the tree
stage inserted 9,724 hold buffers, of which 12 found no legal site. Each
chain now stays on one branch (chains 0 to 4 on the free clock, two a bank
group), and the hold margin of the tree stage fell from 10 to 6 ps because
the route stage repairs again on better parasitics. Hold buffers fell to
4,448 and all were legalized.

The 15 scan input buffers first joined the clk_reg fence at the west pins and
could not be legalized in its full rows. They now stand just east of the
strip.

The tree builder ends its H-tree with up to 15 cluster buffers on one driver.
In the end groups those wires gave 109 ps at the cluster buffers and 81 ps at
a clock-gate pin at the typical corner (run P3). After the tree, every clock
net over 55 ps at SS is now split in two by location, the second half driven
by a copy of its driver placed beside it, and a net with one far load gets a
repeater. Five passes added 72 buffers.

The router trial R3 on the P3 database reached no marker after seven passes
in 91 minutes at 4 threads (24,815 markers after the first, 3,395 after the
second), so the guides of the global route were kept as they were. P4 routed
in 42 minutes at 8 threads to no marker.

A first sign-off run on the routed database before the ECO stage found four
kinds of miss besides the record. Hold missed by 11 ps at FF on 64 endpoints
and by 4 ps at TT on a scan input path, a corner that the flow had not
loaded. One repair buffer (a BUFx10 with 116 loads in group 3) gave 374 ps of
slew against the Liberty limit of 320 ps on extracted wires. The simulations
of gatesim, power and IR could not be built, because synthesis had split
the buses into bit names. The ECO stage now loads SS, TT and FF, runs
``repair_design`` and ``repair_timing`` on the extracted parasitics, and the
final stage gives the ports back their bus names, as does a copy of the
synthesized netlist that sign-off reads.

The ECO first routed only the changed nets among the old wires. Its first
pass of the router reported over two million markers and was stopped, so the
ECO now removes every signal wire and routes again from the guides. One
attempt was killed for memory while other runs shared the machine.

The first sign-off run also found DRC markers in four rules that stock blocks
do not break. M4 width and spacing markers lay on the pin edges of the SRAMs,
where the GDS kept the SRAMs' LEF pin shapes next to the router's pin wires.
The SRAMs are now empty cells in the GDS, as black boxes, and lvs passes so.
M6 maximum width and V7 enclosure markers lie in the supply via stacks from
M5 to M8, whose M6 and M7 pads take the 1.6 um height of the M8 straps.

In functional operation each scan output shows the last register of its
chain. Nine chains ended on data registers without reset, so their outputs
stayed unknown after reset in the four-state run of the placed netlist. The
ECO stage now moves the nearest reset register before the end of each such
chain to its end, which changes three links a chain on the routed design.

3 Results
=========

The stage summaries gave the figures below. Times are in ps, setup is at SS
and hold at FF, func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Routed, extracted
     - Sign-off, after ECO
   * - Setup WNS at SS
     - +58.6
     - +27.4
     - +10.7
     - +53.4
     - +32.4
   * - Hold WNS at FF
     - -9.9
     - -2.8
     - +5.0
     - -16.1
     - -2.1 (5 endpoints)
   * - Hold WNS at TT
     -
     -
     -
     - -9.7
     - +6.6
   * - Cells without taps and fill
     - 87,428
     - 95,366
     -
     -
     - 95,705
   * - Hold buffers added
     -
     - 4,448
     - 106
     -
     - 231
   * - Utilization
     - 52.45%
     -
     -
     -
     - 54.47%
   * - Overflow, router markers
     -
     -
     - 0
     - 0
     - 0

The clock tree has 2,037 buffers, 72 of them from the slew split. Its worst
clock-pin slew was 46.6 ps at SS on placement estimates, and sign-off read
23.5 ps at TT. The port registers lay within -12.2 and +37.8 ps of the mean
arrival at SS after the tree, and sign-off read a port skew of 46.8 ps
against 58.8 ps. Global route used M2 35%, M3 36%, M4 21%, M5 7%, M6 11% and
M7 below 1%. The router needed 42 minutes for the first route and about 45
for the ECO's, with 0 markers both times. Power on the workload is 112.3 mW,
of which the SRAMs give 70.8 mW, the clock 16.0 mW and leakage 2.1 mW.

The sign-off run (``runs/signoff.csv``) passed 24 checks. The own checks
passed the scan shift through all 16 chains and the layout checks, and every
self-test failed its damaged copy as it must.

4 Open
======

The following misses stand in ``signoff/pending``:

* Hold misses by 2.1 ps at FF on 5 endpoints, from the group 0 reorder buffer
  into its row SRAM. The ECO repaired hold on the parasitics of the first
  route, and its full reroute moved these paths.
* Slew (worst 984 ps against 320 ps) and capacitance on the nets that the ECO
  relinked. The ECO picked the reset register nearest the end of each chain
  in chain order, which for nine chains lay far from the west edge, so its
  output now drives a wire across the block to the ``scan_out`` buffer. The
  register nearest the port should be picked, and slew repaired after the
  relink.
* The four-state run finds ``scan_out[2]`` unknown after reset. Chain 2 was
  made to end on a register whose reset acts only with its enable, which the
  register's name does not tell apart from a plain reset register.
* Static IR drop of 4.13% on VDD and 2.78% on VSS at the tag SRAMs, against
  2%. The grid is fed only over 12 M9 pin shapes.
* DRC: 162 markers of M6 maximum width and 22 of V7 enclosure, in the
  sampled windows, all in the supply via stacks from M5 to M8.

The last two need a new power grid and so a new layout run from the power
grid stage on. Detailed routing was not repeated for the slew and hold misses
in this run.
