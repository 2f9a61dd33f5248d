.. ----------------------------------------------------------------------------
.. integration.rst: notes for placing Levuka-TUE in the chip
.. ----------------------------------------------------------------------------

##############################
Levuka-TUE integration notes
##############################

=======================
1 Placement in the chip
=======================

The chip holds four instances of ``levuka_tue``, one for each packet
pipeline. Each fills the long, narrow slot between its pipeline's table
memories on the north side and the host queue DMA on the south side. The
outline has a 5:1 aspect ratio with the long edges north and south, and it
was fixed at RTL freeze. The ECO release keeps the outline, every pin and
every SRAM in place, so either release drops into the same slot.

A copy may be placed as drawn (R0) or mirrored east to west (MY). Both keep
the north edge, with its write ports, facing the table memories and the rows
in their drawn orientation. Mirroring reverses the north pin order, so that
group 0 becomes the eastmost group and the pins of each group run from east
to west. A pipeline whose table memories follow the drawn bank order from
west to east takes an R0 copy. The orientations that turn the north edge
away from the table memories (MX, R180) are not allowed.

==================
2 Pins and order
==================

The pins are grouped by edge as listed below. Their directions, widths and
budgets are given in the Levuka-TUE interface, section 1.

=====  ==================================================================
Edge   Pins
=====  ==================================================================
north  ``tm_bubble``, ``tm_wr_valid``, ``tm_wr_row``, ``tm_wr_be``,
       ``tm_wr_data``, one block of 308 pins per bank group
south  ``in_valid``, ``in_ready``, ``in_data``, ``cpl_valid``,
       ``cpl_ready``, ``cpl_data``, centred below the middle of the block
west   ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``reg_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ==================================================================

The north blocks follow the table memories' bank order from west to east,
with group 0 westmost, and each sits directly above its group. Within a block
the order from west to east is ``tm_bubble[g]``, ``tm_wr_valid[g]``, then
group g's bits of ``tm_wr_row``, ``tm_wr_be`` and ``tm_wr_data``, each from
its lowest bit. The pin order is handed off as ``doc/north_pins.csv``, one
pin per line from west to east with its bus, bit, group, centre and layer. It
is written from the final database by ``make pin-order``, and ``make
check-layout`` fails when the committed file differs. The south pins are
centred below the middle of the block, and the order of the south and west
pins is not fixed.

Release 1.2 was laid out anew and keeps every pin's edge, layer and order,
but not every place of releases 1.0 and 1.1. Against them, the north pins
of group 1 lie 0.096 um (one track) west, those of group 2 one track east,
and all south pins 0.192 um west. The west pins, the other north pins and
the outline are unchanged. Within release 1.2 the ECO level keeps every
pin of the original level.

===========
3 Clocks
===========

``clk_core`` is the pipeline's table-write clock at 850 MHz. The table
memories sample the north write ports on the same clock, so the north edge is
synchronous and needs no crossing. ``clk_reg`` runs at 100 MHz, asynchronous
to ``clk_core``, and the four instances may share it. The block's port
budgets count from the mean clock arrival at its port registers, and the
Liberty view gives that latency, so the chip clock tree balances it against
the neighbours' registers.

The insertion delay from each clock port to the register and SRAM clock
pins of release 1.0, the ECO release on the updated kit (run K1, func mode,
``make clock-report-eco``), is listed below in ps, for each clock and each
clock-gate branch. Min, mean and max are over the branch's sinks, and skew
is max minus min.

=======================  ======  ============================  ============================
Clock or branch          Sinks   SS min / mean / max, skew     FF min / mean / max, skew
=======================  ======  ============================  ============================
clk_core, all sinks      15,397  411.4 / 469.3 / 526.7, 115.3  259.5 / 295.5 / 337.0, 77.5
clk_core, ungated        6,577   454.4 / 472.5 / 517.0, 62.6   286.3 / 299.4 / 335.4, 49.1
group 0 gate branch      1,764   463.4 / 493.0 / 526.7, 63.3   291.7 / 312.2 / 337.0, 45.3
group 1 gate branch      1,764   429.6 / 449.8 / 468.6, 38.9   274.8 / 283.7 / 294.9, 20.1
group 2 gate branch      1,764   436.9 / 468.3 / 475.6, 38.7   272.5 / 289.7 / 295.1, 22.6
group 3 gate branch      1,764   411.4 / 440.7 / 458.9, 47.5   259.5 / 275.2 / 287.9, 28.4
group 4 gate branch      1,764   449.1 / 482.4 / 501.5, 52.4   283.2 / 302.0 / 318.2, 35.0
clk_reg                  82      67.4 / 68.2 / 69.1, 1.7       39.7 / 40.6 / 41.5, 1.9
=======================  ======  ============================  ============================

The mean clk_core insertion of release 1.0 is 8.7 ps later at SS and
5.3 ps later at FF than that of the original release (run P9,
runs/reports/p9_clocks.txt: 460.6 ps at SS, 290.2 ps at FF). The two
tables were timed on different databases and extractions (P9 on the fix
stage's database and its own extraction, K1 on the final database and the
views' extraction), so the difference is not all the kit's wire
capacitance. The port
registers of clk_core lie within 45.7 ps of their mean arrival at SS,
40.9 ps at TT and 38.1 ps at FF (sign-off, run K1). The four
copies of the block are balanced to these figures.

The original level of release 1.2 was laid out anew (run P10, and again
byte for byte in run P13), so its clock tree differs from release 1.0's.
Its insertion delays are listed below in ps, timed as above on its fix
stage's database and extraction (``make clock-report``,
runs/reports/p13_clocks.txt, equal to P10's).

=======================  ======  ============================  ============================
Clock or branch          Sinks   SS min / mean / max, skew     FF min / mean / max, skew
=======================  ======  ============================  ============================
clk_core, all sinks      15,397  440.1 / 478.5 / 516.4, 76.4   275.9 / 302.2 / 323.4, 47.5
clk_core, ungated        6,577   452.4 / 470.5 / 502.2, 49.8   284.8 / 299.0 / 321.3, 36.4
group 0 gate branch      1,764   449.2 / 485.1 / 502.6, 53.3   288.6 / 310.8 / 321.9, 33.3
group 1 gate branch      1,764   476.1 / 504.0 / 516.4, 40.4   298.4 / 314.3 / 323.4, 25.0
group 2 gate branch      1,764   440.1 / 469.2 / 478.9, 38.8   275.9 / 292.4 / 299.1, 23.2
group 3 gate branch      1,764   449.0 / 475.3 / 485.2, 36.2   283.6 / 298.2 / 304.6, 21.0
group 4 gate branch      1,764   454.8 / 489.0 / 506.7, 51.9   287.9 / 307.5 / 318.9, 31.0
clk_reg                  83      67.2 / 67.9 / 68.6, 1.4       39.5 / 40.1 / 41.0, 1.5
=======================  ======  ============================  ============================

clk_reg has 83 sinks here against 82 in release 1.0, since the repaired
register port has one register more (chain 15 in section 4). Its port registers of
clk_core lie within 32.9 ps of their mean arrival at SS, 22.8 ps at TT and
17.8 ps at FF (sign-off, runs P10 and P13). The clock tables of the ECO and
low-power levels of release 1.2 are not yet written, since neither level
has a final database.

==================
4 Resets and test
==================

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous. Each must be
held for the minimum length given in the Levuka-TUE interface, section 8,
with the clocks listed there running. The two may be released in either
order. A core reset
returns every register to its reset value, so the ring setup of section 5
follows every core reset.

For scan shift, ``scan_en`` and ``test_mode`` are held high and both clocks run
at 100 MHz. In test mode the reset pins act directly on the registers, so the
tester holds both reset pins high during shift. The block has 16 scan chains
on ``scan_in`` and ``scan_out``. Chain 15 holds the clk_reg registers and the
others the clk_core registers. No chain crosses a clock-gate branch: chains 0
to 4 hold the registers on the free clk_core and chains 5 to 14 two to each
bank group. The chain lengths are listed below.

======  ===========  =========================================
Chain   Registers    Clock
======  ===========  =========================================
0-4     1,315-1,316  clk_core, free
5-14    880-881      clk_core, one bank group's gated clock
15      83           clk_reg
======  ===========  =========================================

Every scan flip-flop has an inverting output, so a chain inverts the shifted
data once for each register. A chain of odd length therefore delivers the
complement of what was shifted in. The order of the registers on each chain
follows the placement and is handed off with the views (section 9).

==============
5 Ring setup
==============

After both resets the host programs the block through the register port in
the following order:

1. Read ``ID`` and check that bits 31:16 read 0x4C54 and bits 3:0 give the
   number of bank groups G.
2. Write ``GROUP_MAP[t]`` of each table in use, so that every bank of the
   table reaches the group whose port writes that bank's memory.
3. Write ``TABLE_ENABLE`` with a bit set for each table in use.
4. Write ``TABLE_RATE[t]`` and ``TABLE_DEPTH[t]`` of each table in use, then
   ``GLOBAL_RATE`` and ``GLOBAL_DEPTH``.
5. Write ``SEQ_NEXT`` with the sequence of the ring's first record.
6. Read ``STATUS`` and check that it shows no batch in flight and an empty
   ingest FIFO, then start the ring.

A rate is given in tokens per clk_core cycle in 8.8 fixed point, one token
being one row write. A budget of R writes per second therefore needs a rate of
256 x R / 850e6. The depth is the burst allowed on top of the rate, and it
also limits the rate that can be reached (Levuka-TUE interface, section 7).
For example, 100 million writes per second is a rate of 0x001E
(99.6 million) with a depth of at least 2. Rates and depths may be changed at
any time. ``GROUP_MAP``, ``TABLE_ENABLE`` and ``SEQ_NEXT`` are changed only
between batches, after the completion of the last batch sent and before the
next record.

===========================
6 Table-memory neighbour
===========================

The neighbour announces each free slot of bank group g by driving
``tm_bubble[g]`` high for one cycle, and it may do so in every cycle. The
write for a notice in cycle c comes in cycle c + 3, exactly, or not at all.
The neighbour must keep the slot of cycle c + 3 free for the group and write
the row when ``tm_wr_valid[g]`` is high at the edge that ends that cycle.
There is no handshake, and the block never writes without a notice.

A write carries one 256-bit row with a byte enable for every byte. A word is
either written whole or not at all. The port carries no table number, so the
neighbour's bank group takes the row address as it stands, and
``GROUP_MAP`` must send every table to the groups whose ports reach its
memory.

The neighbour's logic may take 530 ps from its launching clock edge to a
notice at the pin, and 470 ps from the write pins to its capturing edge, both
from the mean clock arrival at the block's port registers.

=====================
7 Host queue DMA
=====================

The host DMA sends beats of two records on ``in_valid``, ``in_ready`` and
``in_data`` and holds ``in_data`` stable while ``in_ready`` is low. It takes
completion records on ``cpl_valid``, ``cpl_ready`` and ``cpl_data``, one for
each batch, in batch order. At most four batches are in flight, so a host
that holds ``cpl_ready`` low stops the ingest stream after the fourth batch
end. The host's logic may take 640 ps to the south inputs and 590 ps from the
south outputs.

=========
8 Power
=========

The block's VDD and VSS pins are its M9 straps, each a pin along its whole
length. There are 45 VSS and 44 VDD straps, 1.6 um wide, running north to
south over the core (y from 2.15 to 95.05 um) at a pitch of 10.8 um for each
rail. The first VSS strap spans x from 5.36 to 6.96 um and the first VDD
strap 8.16 to 9.76 um, and the others follow every 10.8 um. The chip grid
feeds the block over these straps, on any point of their length. Below
them the block's own grid steps down through M8, M7, M6 and M5 to the rows,
as the Levuka-TUE specification describes in section 12. Signals stay on M1 to
M7.

The block holds its static drop within 2% per rail inside its own grid,
measured from the M9 straps with the workload's power and the SRAM figures of
the requirements. The sign-off figures of both releases, fed over every M9
strap, are listed below. The drop of the chip grid up to the straps adds to
them and is budgeted at chip level.

===================  ===============  ===============  ==================
Release              VDD drop         VSS drop         Power on workload
===================  ===============  ===============  ==================
1.0 (ECO, run K1)    0.71% (5.0 mV)   0.73% (5.1 mV)   113.9 mW at TT
original (run P9)    0.69%            0.73%            112.8 mW at TT
1.2, original (P13)  0.66%            0.73%            111.57 mW at TT
===================  ===============  ===============  ==================

The SRAM power is taken from the requirements' figures, so both the power
and the drop are estimates.

===================
9 Hand-off views
===================

The views of a release are written by ``make views`` from its routed
database into ``build/views/<release>/``. The text views are committed under
``views/<release>/``. The layout views are rebuilt by make and are identified
by their checksums in ``views/<release>/SHA256SUMS-large``, and a rebuild from
the same database gives the same checksums. The original release is
``levuka_tue``. The ECO release ``levuka_tue_eco`` is made by the same rules,
with its own database, Liberty files and extraction rules given in
``VIEW_DB``, ``VIEW_LIB_DIR`` and ``VIEW_RCX_RULES``.

The views of the original release are listed below.

===============================  =========  ==================================================
File                             Committed  Contents
===============================  =========  ==================================================
``levuka_tue.gds``               no         routed layout with the SRAMs referenced
``levuka_tue.def``               no         routed design
``levuka_tue.v``                 no         gate netlist with bus ports, without fill and taps
``levuka_tue_ss.spef`` (tt, ff)  no         extracted parasitics
``levuka_tue_func.sdc`` (shift)  yes        constraints of the mode on the routed block
``levuka_tue.lef``               yes        abstract with pins, obstructions, VDD and VSS
``levuka_tue_ss.lib`` (tt, ff)   yes        timing model in func mode
``levuka_tue_scan_chains.txt``   yes        length, ports, clock and register order of each chain
``levuka_tue_north_pins.csv``    yes        north pins from west to east
===============================  =========  ==================================================

The GDS and DEF are the flow's own. The netlist is written from the final
database, so its bus ports match the abstract, the models and the
parasitics. The kit's extraction rules hold one process corner, so the three
SPEF files hold one extraction, with its date cleared. The abstract has VDD
and VSS as pins on the M9 straps, and obstructions made of the block's
own shapes on each layer. Each SDC is written by the timer after the mode's
constraints are read on the routed database with propagated clocks. Its port
delays name the register whose clock arrival is nearest the mean at SS, TT
and FF as reference pin. The scan chain view is traced through the netlist
and must match the order that the flow stitched.

9.1 Timing models
-----------------

Each model is written with the libraries of one corner loaded, from the func
constraints without their input driving cells, because the chip's own
drivers take their place. The SRAMs have a typical view only, read at every
corner, so the models' figures are estimates. A model has setup and hold
checks at the inputs, clock-to-output arcs as tables of load, and the clock
tree latency of each clock. The rising edge of ``clk_core`` at SS reaches its
sinks 360.1 to 473.1 ps after the port in the original release's model and
364.5 to 485.3 ps in that of release 1.0. Its VDD and VSS appear as input
pins without arcs.

``make views-check`` reads the committed abstract and SS model, places the
block as a black box in a wrapper and times it with the func constraints at
SS. It compares the worst setup slack of every port with the flat routed
timing of the same port paths, and fails where one differs by more than
10 ps. Both sides count the port budgets from the clock edge at the clock
ports and take no derate, so the slacks below are lower than sign-off slack
on the outputs and higher on the inputs by the mean clock arrival. The
resets are not compared, because their settling bound ignores the clock
latency that the model's arcs include. Hold is not compared, nor are the TT
and FF models. The results on the run P9 database are listed below, in ps,
with the difference taken as model minus flat.

==========  =====  =====  ======  ======  =====  ===================  ============
Group       Ports  Timed  Flat    Model   Diff   Largest port diff    Derated diff
==========  =====  =====  ======  ======  =====  ===================  ============
north_in    5      5      845.9   846.0   0.0    -0.5 tm_bubble[1]    30.1
north_out   1535   1535   24.2    19.4    -4.8   -5.1 tm_wr_row[5]    -5.0
south_in    258    248    602.8   603.0   0.2    1.6 in_data[63]      36.0
south_out   66     60     -83.5   -87.8   -4.3   -4.8 cpl_data[37]    -4.5
reg_in      44     44     5918.0  5918.5  0.5    0.6 reg_wdata[16]    7.6
reg_out     33     33     5768.7  5761.5  -7.3   -7.3 reg_rdata[16]   -7.6
scan_in     16     16     808.6   809.7   1.1    1.9 scan_in[15]      36.6
scan_out    16     16     -222.1  -223.6  -1.5   -6.2 scan_out[15]    -1.6
==========  =====  =====  ======  ======  =====  ===================  ============

The untimed ports are ten unused bits of ``in_data`` and six tied bits of
``cpl_data``. Note that the model's setup checks take no derate, so with the
5% derates of the block SDC the input groups read up to 36.6 ps optimistic
(derated diff) in the original release, and up to 38.0 ps in release 1.0. The chip must keep that margin on the block's inputs or time
them flat. ``make views-check-selftest`` moves the setup arc of ``in_valid``
in a copy of the model by 100 ps, and the check then fails on that port by
-98.8 ps.

The same check on the views of release 1.0 (``make views-eco-check``, the
run K1 database with the updated Liberty and extraction rules) is listed
below in ps.

==========  =====  =====  ======  ======  =====  ===================  ============
Group       Ports  Timed  Flat    Model   Diff   Largest port diff    Derated diff
==========  =====  =====  ======  ======  =====  ===================  ============
north_in    5      5      859.1   858.7   -0.5   1.1 tm_bubble[0]     27.9
north_out   1535   1535   -9.1    -10.0   -0.8   -1.6 tm_wr_be[144]   -0.9
south_in    258    248    610.5   611.4   0.9    -4.1 in_data[173]    35.9
south_out   66     60     -107.3  -108.3  -1.0   -1.3 cpl_data[44]    -1.0
reg_in      44     44     5910.8  5910.8  0.0    0.7 reg_wdata[14]    7.6
reg_out     33     33     5772.4  5768.5  -3.8   -3.8 reg_ack         -4.0
scan_in     16     16     798.3   799.5   1.2    3.0 scan_in[9]       38.0
scan_out    16     16     -229.7  -228.6  1.1    -2.9 scan_out[15]    1.2
==========  =====  =====  ======  ======  =====  ===================  ============

Its self-test fails on the moved ``in_valid`` arc by -99.3 ps.

On the views of release 1.2's original level (runs P10 and P13) the check passes
over the same eight groups, with its largest port difference -7.1 ps at
``reg_rdata[16]``, and its self-test fails on the moved ``in_valid`` arc by
-99.8 ps (runs/reports/p13_own_checks.txt). The table of its groups was not
kept.

====================================
10 Changes in the ECO release
====================================

Release 1.0 is the frozen routed database of the original release (run P9)
changed by the ECO for the kit's late update (run K1). The outline, every
pin and its place, the north pin order, the SRAMs' places and orientations,
the supply grid and the scan chains are unchanged, so release 1.0 drops
into the slot of the original release. The netlist keeps the original's
logic. Sign-off's frozen check holds both releases to the same ports, pins,
pin order, outline, logic and clock tree (no clock buffer, gate or sink
added, removed or moved). The changes are listed below (sign-off ``frozen``,
``make kit-clock-changes``, run K1).

================================  ==============================================
Change                            Count
================================  ==============================================
Cells added                       2,033 (770 AO and OA cells with 770
                                  ``INVx1`` in place of the removed AOI and OAI
                                  cells, 391 ``BUFx4`` and 102 buffers of
                                  other sizes from the repairs)
Cells removed                     770 (AOI and OAI cells of four inputs or more)
Cells resized                     13,017 (BUFx2 to BUFx3, BUFx4f to BUFx6f,
                                  CKINVDCx5p33 to CKINVDCx6p67)
Cells moved                       9,339, by legalization among the locked cells
Nets rerouted                     69,690 (every signal net but 2,006 clock nets)
Clock-tree cells                  8 dummy loads resized (CKINVDCx5p33 to
                                  CKINVDCx6p67); legalization moved four of
                                  them 0.108 um (two sites) in x, one 1.89 um
                                  (seven rows) north, and flipped one in place
================================  ==============================================

The timing views change with the kit. The clock insertion of section 3 is
that of release 1.0, and its Liberty models, SDC and abstract are under
``views/levuka_tue_eco/``. The abstract's pins and the scan chain and
north pin views equal the original release's except for the release name.
The abstract's obstructions follow the rerouted wires, so they differ from
the original's in their detail.
