.. ----------------------------------------------------------------------------
.. specification.rst: Levuka-TUE architecture and implementation specification
.. ----------------------------------------------------------------------------

########################
Levuka-TUE specification
########################

========
1 Design
========

Levuka-TUE is the batched table-update DMA engine of the switch ASIC. The chip
holds four instances, one for each packet pipeline. The engine takes batches of
update records from the host queue DMA, merges the records that fall on one
row of a table memory, and writes each merged row into a free slot (a bubble)
of the pipeline's table-memory write path. It is one flat block,
``levuka_tue``, built on the ASAP7 PDK and clocked at 850 MHz.

The block sits in a long, narrow slot between the pipeline's table memories
(north) and the host queue DMA (south), and its data flows from south to
north. Records enter at the middle of the south edge. Binning spreads them east
and west along the slot to the bank groups. Each group merges its own records
in its own SRAMs and writes rows through its own port on the north edge,
directly above it. Completion records return south to the host. A register
port on its own clock enters at the west end.

1.1 Size parameter
------------------

The size is set by the parameter ``NUM_GROUPS`` (G). Each bank group holds
three SRAMs and adds 0.25 entries per cycle to the drain rate, so the block
holds 3G SRAMs and drains 0.25G entries per cycle. G is 5, chosen from the
first placed trial (section 11.1), so the block holds 15 SRAMs. Group 0 is the
westmost group, and every group vector is packed with group 0 in its low
bits. No RTL or script assumes a particular G.

Synthesis keeps the module hierarchy, so registers of different groups are
never merged and names stay readable. Placement, clock tree and routing are
flat. At about 50,000 cells this needs no abstract views and no budgets
between levels.

1.2 Units
---------

The units and their sizes at G = 5 are listed below. The cell counts are
those of the synthesized netlist, before scan and placement buffers.

==============  ==========================================================  ===========
Unit            Contents                                                          Cells
==============  ==========================================================  ===========
ingest          4-entry beat FIFO, sequence check, markers                        6,591
binning         group lookup, distribution pipeline east and west, credits       7,783
bank group      input FIFO, reorder buffer, row merge, issue, staged rows,  10,231 each
                port registers, clock gate
governor        32 table buckets, one global bucket, permit queues               12,272
completion      batch barrier, in-flight batch table, completion register         1,535
registers       clk_reg port, request crossing, register bank                     7,300
total           G = 5, including buffers and ties between units                  86,753
==============  ==========================================================  ===========

Every SRAM, clock gate and synchronizer sits behind a wrapper module
(``tue_sram_256x128``, ``tue_sram_256x64``, ``tue_sram_64x21``,
``tue_clock_gate``, ``tue_sync_2ff``, ``tue_reset_sync``).

=========
2 Formats
=========

2.1 Update record
-----------------

An ingest beat carries two 128-bit records. Slot 0 is ``in_data[127:0]``,
slot 1 is ``in_data[255:128]``, and slot 0 comes first in stream order. The
fields of a record are listed below.

=========  ===============  ===================================================
Bits       Field            Use
=========  ===============  ===================================================
63:0       entry            64-bit word to be written
65:64      word select w    word of the 256-bit row
83:66      row              table-memory row, bank = row[1:0], set = row[7:2]
88:84      table            0 to 31
120:89     sequence         checked against ``SEQ_NEXT``, never used for order
125:121    reserved         ignored
126        batch end        closes the batch after this record
127        valid            a slot with valid low is ignored whole
=========  ===============  ===================================================

2.2 Group item
--------------

Binning delivers 128-bit items to the groups. Bits 125:0 of an item are the
record's bits 125:0, and the two top bits give its kind as listed below.

=======  =======  ===========================================  ============
Bit 127  Bit 126  Kind                                         Bits 125:0
=======  =======  ===========================================  ============
1        0        record                                       record
1        1        record, then a batch marker                  record
0        1        batch marker alone                           zero
0        0        never sent
=======  =======  ===========================================  ============

2.3 SRAMs, tag word and addresses
---------------------------------

Each group holds the three single-port SRAM macros listed below.

=================  ============  ====================================  ============
Macro              Size (um)     Contents                              Address
=================  ============  ====================================  ============
fakeram_256x128    16.72 x 84.0  reorder buffer, one item per entry    queue pointer
fakeram_256x64     16.72 x 42.0  row data, four words per row          {set, w}
fakeram7_64x21     5.51 x 11.2   tag words, one per set                set
=================  ============  ====================================  ============

The row cache is direct mapped with 64 sets. The set is ``row[7:2]``, so the
tag word holds the rest of the row, the table and the word valids. Its layout
is listed below.

=======  ===================================
Bits     Field
=======  ===================================
20:16    table
15:6     row[17:8]
5:4      row[1:0] (bank)
3:0      word valid, bit w for word w
=======  ===================================

Word w of the row in set s sits at row-SRAM address {s, w} (8 bits). A row
therefore never needs a write mask.

2.4 Port write
--------------

A port write carries one row. The fields of group g's port are listed below.

===============================  =====  ======================================================
Signal                           Width  Content
===============================  =====  ======================================================
``tm_wr_valid[g]``               1      a row is written in this cycle
``tm_wr_row[18g +: 18]``         18     row[17:0]
``tm_wr_be[32g +: 32]``          32     bits 8w+7:8w all set if word w is valid, else clear
``tm_wr_data[256g +: 256]``      256    word w in bits 64w+63:64w, zero where enables are clear
===============================  =====  ======================================================

The table number is not carried. While ``tm_wr_valid[g]`` is low, the other
three fields of group g are zero.

2.5 Completion record
---------------------

The 64-bit completion record is listed below.

=======  ====================================================================
Bits     Field
=======  ====================================================================
31:0     sequence of the batch-end record
51:32    record count (valid records, dropped ones included), saturating at 2^20 - 1
55:52    batch number modulo 16, counted from 0 after a core reset
56       sequence break, set when some record's sequence was not the expected one
57       disabled table, set when some record was dropped
63:58    zero
=======  ====================================================================

=====================
3 Ingest and binning
=====================

3.1 Ingest
----------

Ingest holds a 4-entry flop FIFO of beats right at the south pins.
``in_ready`` comes from a register and is high when the FIFO has a free entry
and the core is out of reset. It may lag a freed entry by one cycle.

Records are handled at the FIFO head in stream order, which is beat order and
then slot 0 before slot 1. For each valid record ingest does the following:

* It compares the sequence with ``SEQ_NEXT``. A mismatch sets the batch's
  sequence-break flag. ``SEQ_NEXT`` then becomes sequence + 1 modulo 2^32, and
  the record is processed either way.
* It looks up the group as field ``row[1:0]`` of ``GROUP_MAP[table]``. A record
  whose table is disabled in ``TABLE_ENABLE``, or whose group field is G or
  more, is dropped. It sets the batch's disabled-table flag and still counts in
  the batch's record count.
* A record with batch end closes the current batch after itself. Ingest clears
  the record's batch-end bit and sends a batch marker to every group. The
  marker rides on the group's last item of the cycle, or goes as a marker alone
  if the group gets no record in that cycle.

A beat whose slot 0 ends a batch while slot 1 is valid is handled in two
cycles, so that a marker always follows the last item of its cycle. A beat
with no valid slot is accepted and dropped.

A batch is in flight from the cycle its batch-end record leaves the FIFO until
its completion record transfers. At most four batches are in flight. A head
beat whose batch ends would raise the count above four waits at the head, and
``in_ready`` falls once the FIFO fills.

3.2 Binning
-----------

Binning takes up to two records and the marker flag per cycle from ingest and
sends each group up to two items per cycle, item 0 being the older. Its root
sits in the hub, and its distribution pipeline runs east and west with one
register stage in every group slice.

Binning keeps a credit count of each group's free input FIFO entries, 4 after
reset. An item is sent only against a credit, and the group returns one credit
for each item that leaves its input FIFO, at most one per cycle, through one
register stage per slice. The items of one cycle are sent together, and only
when every group that receives one holds enough credits. Otherwise ingest
stalls for that cycle.

============
4 Bank group
============

Each group serves the table-memory banks that ``GROUP_MAP`` assigns to it. It
contains an input FIFO, a reorder buffer, the row merge with its issue, two
staged rows, the port registers and a clock gate.

4.1 Input FIFO
--------------

The input FIFO holds 4 items in flops. It accepts up to two items and
releases one item per cycle.

4.2 Reorder buffer
------------------

The reorder buffer is a 256-entry circular queue in the 256x128 SRAM. Items
bypass it while it is empty. It absorbs ingest bursts while the group waits
for bubbles and keeps batch markers in order with the records. The SRAM has a
single port, so a buffer in use alternates a write and a read and passes one
item every two cycles.

4.3 Row merge and issue rules
-----------------------------

The merge takes items in order from the reorder buffer. Its behaviour, which
verification relies on, is fixed by the rules below.

1. Each set has an open bit in flops, cleared by reset, a place in an age queue
   (a FIFO of open set numbers), and a busy bit. The busy bit is set from the
   issue's tag read until the open bit clears. SRAM contents from before a reset
   are never used.
2. A record on a closed set that is not busy opens it. The tag word is written
   without a read, with the one word valid. The entry is written to row-SRAM
   address {set, w}, and the set number joins the tail of the age queue.
3. A record on an open set whose tag matches (same table and row) writes its
   entry to {set, w}, replacing an earlier word there, and writes the tag word
   back with word w's valid set. The one exception is the set at the head of
   the age queue when its tag word is not held in the merge's tag register.
   Such a record waits for the issue to take the set and then opens it anew by
   rule 2, because a tag read there would hold the issue off. The row is then
   written twice, in stream order, which rule 8 allows.
4. A record on an open set with a different tag, or on a busy set, waits. The
   merge stalls in order until the set is closed, and the record then opens it
   by rule 2.
5. The issue takes the oldest set in the age queue, marks it busy, reads its
   tag word, requests a permit for the row's table, reads the valid words (at
   most four row-SRAM reads) into a staged row, and then clears the open and
   busy bits. The issue's tag read waits until every merge already started on
   that set has written both its tag word and its entry.
6. A group has two staged rows. They leave for the port strictly in the order
   they were staged, so a newer copy of a row never passes an older one.
   Permits are requested in staging order, and a group holds at most two
   permits (requested and not yet used).
7. When a batch marker is taken from the reorder buffer, after the records
   ahead of it, the group stops merging until every row opened before the
   marker has been written at its port. The age queue, the staged rows and the
   port registers are then empty. The group reports the batch with one pulse to
   completion and continues.
8. For every group, row and word, the port writes of one (row, word) carry
   entries in stream order, and the last of them carries the last record's
   entry. At the completion of batch b, every record of batches up to b has
   been written at its port, or merged into a written row that carries a later
   record's entry for the same (row, word).

A merge on an open set reads the tag word and writes it back some cycles
later. A record on the same set that follows within that time takes the
pending tag word from the merge pipeline by bypass, never the older word in the
SRAM. Rules 5 and 6 settle two cases listed in the Levuka-TUE design review,
section 2.

4.4 SRAM port use
-----------------

The merge and the issue both use the tag and row SRAMs. The issue has first
use of each port in every cycle, and a merge access that meets an issue
access waits one cycle. The issue's accesses are bounded by its two staged
rows, so the merge is never held off for long. With merge first, a stream of
hits on one open row could take every tag cycle and starve the issue.

A row that opens and leaves unmerged costs one tag write and one tag read, and
one row-SRAM write and one read. A hit costs a tag read, a tag write and a
row-SRAM write. At one unmerged row every four cycles, half of each port is
free.

4.5 Staged rows and port registers
----------------------------------

A staged row is taken at the issue's tag read and is held until the row
leaves for the port. The permit request is registered from the tag word and
leaves two cycles after the tag read. The row's data sits in the staged-row
register from the row-SRAM reads until the row leaves. Words that are not
valid are zeroed at the port registers.

A notice (``tm_bubble[g]`` high in cycle c) is taken into the input port
register at the end of cycle c. In cycle c + 1 the group decides. If its oldest
staged row is complete and holds its permit, a grant arriving in that cycle
included, the row moves to the write register at the end of cycle c + 1. The
write register moves to the output port registers at the end of cycle c + 2,
and the row is on the pins during cycle c + 3. Otherwise the slot passes
unused. With the write, the group sends ``perm_used`` with the table. A
staged row is free from the cycle after its row leaves and can take the next
tag read then. The new row's request leaves after the older row's write, so a
group never holds more than two permits.

The ``tm_bubble`` input register runs on the ungated clock, so a notice is
never held over from before the clock gate closed. The output port registers
sit next to the pins.

4.6 Clock gate
--------------

Each group has one clock gate, ``tue_clock_gate``, which instantiates
``ICGx2_ASAP7_75t_L`` (pins ``CLK``, ``ENA``, ``SE``, ``GCLK``). ``SE`` is
``scan_en | test_mode``. ``ENA`` is high in any of the following cases:

* the group's synchronized reset is asserted, so every register loads its reset
  value,
* binning's valid for this group is high (an item is on its way in),
* the input FIFO or the reorder buffer is not empty, or any set is open,
* a staged row is held, or the port valid is high,
* a credit return, a batch report, or a permit request or use pulse is pending.

``ENA`` is computed from registers on the ungated clock, or from registers
that hold their value while the clock is stopped, so a closed gate always
reopens. The last case keeps a pulse register from holding its value while
the clock is stopped (Levuka-TUE design review, section 2, case 4).

4.7 SRAM wrappers and simulation models
---------------------------------------

The wrappers connect the kit macros by their pins ``rd_out``, ``addr_in``,
``we_in``, ``wd_in``, ``clk`` and ``ce_in``. The kit's simulation models OR
each write into the old word and start unknown. The project therefore keeps
its own overwrite models, named as the macros, and uses them in every
simulation. Their behaviour is the following:

* At a rising edge with ``ce_in`` high, a write (``we_in`` high) replaces the
  word, and ``rd_out`` takes the old word at the address. A read happens on
  every enabled edge.
* With ``ce_in`` low at an edge, ``rd_out`` becomes unknown.
* Contents start unknown, and read data is valid only in the cycle after the
  edge.

==========
5 Governor
==========

The governor sits in the hub. It keeps 32 table buckets and one global bucket.
Each bucket has a rate (``TABLE_RATE[t]`` or ``GLOBAL_RATE``, 16 bits, tokens
per cycle in 8.8 fixed point) and a depth (``TABLE_DEPTH[t]`` or
``GLOBAL_DEPTH``, 8 bits, whole tokens). The level is 8.8 fixed point. After
reset every level is full, at 256 x depth.

5.1 Level and grants
--------------------

A group requests a permit with a one-cycle pulse and the table, and each
request is answered by exactly one grant pulse, in request order for the
group. The governor queues the requests of each group. In each cycle it
considers the oldest request of each group in one rotating order over all
groups, which starts after the last granted group. A request is granted when
its table bucket and the global bucket each still hold one whole token after
the grants already made in that cycle. A grant takes one token from each. In
one cycle the governor therefore never grants more than floor(level / 256) of
any table bucket or of the global bucket.

Each cycle every level is updated as follows::

    level := max(0, min(level + rate, 256 x (depth - outstanding)) - 256 x grants)

where outstanding is the number of permits granted from the bucket and not yet
reported used. The cap by outstanding permits keeps held permits inside the
depth. Without it, staged rows that hold permits while they wait for bubbles
let the bucket refill, and a burst of twice the depth can follow (Levuka-TUE
design review, section 2, case 3).

A rate write takes effect in the next cycle, and a depth write clamps the
level. A depth or rate of 0 stops the table (or all tables, for the global
bucket) once its tokens are spent, and rows of that table wait in their
staged rows.

5.2 Permit paths
----------------

Requests, grants and use reports each pass one register stage between a group
and the governor. When tokens are available, the grant reaches the group three
cycles after the request leaves it. A grant is counted in the bucket in the
cycle it is made, so every grant is accounted within two cycles of its request
from any group. A use report (``perm_used`` with the table) reduces the
outstanding count of the table bucket and the global bucket.

5.3 Guaranteed bound
--------------------

The sum level / 256 + outstanding never exceeds the depth. It grows by at most
rate / 256 in a cycle and falls by one for each permit used. Over any window
of W consecutive cycles, with the registers constant over the window and the
300 cycles before it, the port writes therefore obey the following bounds:

* writes of table t are at most ``TABLE_DEPTH[t] + ceil(TABLE_RATE[t] x W / 256)``,
* all writes are at most ``GLOBAL_DEPTH + ceil(GLOBAL_RATE x W / 256)``.

The use report reaches the governor a fixed number of cycles after the port
write, which only shifts the window.

==========================
6 Batches and completion
==========================

Every group receives one marker per batch and reports it by rule 7 of
section 4.3, in marker order. Completion keeps a table of the four batches in
flight, each with the sequence of its batch-end record, its record count and
its two flags. When every group has reported batch b, completion sends one
record for it. Records leave in batch order on ``cpl_valid`` and
``cpl_ready``, and ``BATCHES_DONE`` counts the records transferred.

A batch drains only as fast as its groups get bubbles and permits. A group
that holds no record of the batch reports it as soon as its own earlier rows
are written.

=====================================
7 Registers and clock-domain crossing
=====================================

The registers live in the clk_core domain, in the register bank in the hub.
The clk_reg side, in the west strip, holds the input registers of the
register pins, the output registers of ``reg_ack`` and ``reg_rdata``, and the
acknowledge synchronizer. The register map is given in the Levuka-TUE
interface, section 6.

An access crosses by a four-phase handshake. The registered ``reg_req`` passes
through ``tue_sync_2ff`` into clk_core. The core captures ``reg_write``,
``reg_addr`` and ``reg_wdata`` only after it sees the synchronized request, and
these are stable while the request is high. The core performs the access,
holds the read data in a register and raises its acknowledge, which passes
through ``tue_sync_2ff`` into clk_reg. The clk_reg side then loads
``reg_rdata`` and raises ``reg_ack``. The falling phase crosses the same way.

Only the request and acknowledge levels are synchronized. Address, write data
and read data cross as held buses and are captured at least two cycles after
they settle. Each crossing path is bounded by a maximum delay of one clk_core
period and has no hold check. Register values reach the units through one
register stage.

===================================
8 Notice latency and issue schedule
===================================

The latency from a notice to its write is 3 cycles, exactly, with both port
registers included. A notice in cycle c gives a write in cycle c + 3 or an
unused slot, and no write happens without a notice 3 cycles before. The three
stages are the input port register, the decision into the write register, and
the output port register (section 4.5). The write register keeps the 307-bit
path from the staged rows to the pins inside one cycle. The requirement
allows at most 6 cycles.

The intended schedule at the target rate is shown below for the farthest
group. The group starts idle, gets a notice in every cycle and opens one row
every four cycles.
Rows are named r0 to r3. The schedule is the same for every group, because
each permit path has one register stage each way whatever its length.

=====  ===========  ====  =======  =====  ====  ====  ============  ============  =========  =====
Cycle  Notice       Tag   Request  Grant  Row   Fill  Staged row 0  Staged row 1  Write      Port
                    read                  read                                    register   write
=====  ===========  ====  =======  =====  ====  ====  ============  ============  =========  =====
0      yes          r0                                r0 tag read
1      yes                                            r0 tag word
2      yes                r0              r0          r0 reading
3      yes                                      r0    r0 filled
4      yes, for r0  r1                                r0 waits      r1 tag read
5      yes                         r0                 r0 leaves     r1 tag word
6      yes                r1              r1          free          r1 reading    r0
7      yes                                      r1                  r1 filled                r0
8      yes, for r1  r2                                r2 tag read   r1 waits
9      yes                         r1                 r2 tag word   r1 leaves
10     yes                r2              r2          r2 reading    free          r1
11     yes                                      r2    r2 filled                              r1
12     yes, for r2  r3                                r2 waits      r3 tag read
13     yes                         r2                 r2 leaves     r3 tag word
14     yes                r3              r3          free          r3 reading    r2
15     yes                                      r3                  r3 filled                r2
=====  ===========  ====  =======  =====  ====  ====  ============  ============  =========  =====

A staged row is held for 6 cycles, from its tag read in cycle 4k to its leave
decision in cycle 4k + 5. The request leaves in cycle 4k + 2 and the grant
arrives 3 cycles later, in time for the notice of cycle 4k + 4. With one
staged row a group would write one row in 6 cycles. With two, the refill and
the permit round trip of one row overlap those of the other, and each staged
row is free for two cycles in eight.

=============
9 Throughput
=============

The target is a drain of at least 0.25G entries per cycle (1.5 at G = 6) for a
batch spread evenly over the groups, with each group able to fill one bubble
every four cycles. The capacity of each stage for unmerged one-word rows is
listed below against that need.

============================  ================================  ============  =======
Stage                         Capacity                          Per cycle     Need
============================  ================================  ============  =======
ingest                        one beat of two records           2 records     0.25G
group input, farthest group   4 credits per trip of 2n + 2      0.4 items     0.25
reorder buffer in use         one write and one read per item   0.5 items     0.25
tag SRAM                      one write and one read per row    0.5 rows      0.25
row SRAM                      one write and one read per row    0.5 rows      0.25
staged rows                   two rows per 6 cycles             0.333 rows    0.25
governor                      one grant per group               G permits     0.25G
============================  ================================  ============  =======

A group n slices from the hub sees a credit round trip of 2n + 2 cycles. The
figure above is for n = 4, the east end at G = 7. At G = 6 the farthest group
has n = 3 and 0.5 items per cycle. The staged rows set the group's limit at
one row in 3 cycles, 33% above the target. Merged rows carry more entries per
write.

=================================
10 Clocks, resets, modes and test
=================================

10.1 Clocks
-----------

The two clocks are listed below.

=========  =========  ==========  ==================================================
Clock      Frequency  Period      Notes
=========  =========  ==========  ==================================================
clk_core   850 MHz    1176.5 ps   setup at SS (0.63 V, 100 C), hold at SS and FF
clk_reg    100 MHz    10 ns       asynchronous to clk_core
=========  =========  ==========  ==================================================

The ``clk_core`` pin on the west edge feeds a trunk to the middle of the slot,
and a balanced tree spans the slot from there. Each group's clock gate sits at
the root of its group's branch.

10.2 Modes
----------

The two modes are listed below.

=====  ===========  =============  ================================
Mode   ``scan_en``  ``test_mode``  Clocks
=====  ===========  =============  ================================
func   0            0              clk_core 1176.5 ps, clk_reg 10 ns
shift  1            1              both 10 ns
=====  ===========  =============  ================================

10.3 Resets
-----------

Each reset pin is active low and is synchronized into its own domain by
``tue_reset_sync``. Two flip-flops sample the pin, and the output is an
active-high synchronous reset. There is no asynchronous assertion, because no
ASAP7 scan flip-flop has an asynchronous reset. In test mode the pin drives the
output directly. Every register resets synchronously, and the clock gates are
open while the reset is asserted.

The minimum lengths follow from what each reset must clear.

* ``rst_core_n`` needs 2 cycles for the synchronizer, 2 for the gate enable
  register and the clock-gate latch, and 1 to load the reset values. The
  minimum is 16 clk_core cycles with clk_core running, about three times that.
* ``rst_reg_n`` needs 2 clk_reg cycles for the synchronizer and 1 to load the
  reset values. The core must then see the request fall and clear its
  acknowledge, which takes about 4 clk_core cycles (4.7 ns), within one more
  clk_reg cycle. The minimum is 4 clk_reg cycles with both clocks running.

The effect of each reset at the ports is given in the Levuka-TUE interface,
section 8.

10.4 Scan
---------

Test is full scan with 16 chains. Chains 0 to 14 hold clk_core registers and
chain 15 holds the clk_reg registers, so no chain changes clock. Chains are
stitched by location after placement. No chain ends on a synchronizer's first
stage, so no scan output is driven by a flip-flop that samples an
asynchronous input. ``scan_out`` is tied low in the RTL and is driven by the
chain ends after stitching. In shift mode the clock gates are open and the
reset synchronizers are bypassed.

============
11 Floorplan
============

11.1 Outline
------------

The outline has an aspect ratio of 5:1 with the long edges north and south,
and a utilization of 52%. Utilization counts the standard cells with taps,
without fill and decap, plus the SRAMs, over the core. It is measured by the
project's own script on the placed database before clock tree synthesis, and
the utilization after routing is reported beside it. The outline is sized from
a placed trial with scan flip-flops, taps and port buffers in, and is fixed at
RTL freeze.

The SRAMs of one group take the following area::

    16.72 x 84.0 + 16.72 x 42.0 + 5.51 x 11.2 = 2,168.4 um^2

The core area A follows from the placed cell area::

    A = (cell area + 2,168.4 x G) / 0.52

The core is inset by 2.16 um on every side, and the die ratio is exactly 5:1.
The die height H therefore solves (5H - 4.32) (H - 4.32) = A, which gives
H = (12.96 + sqrt(5A + 74.65)) / 5. Rows (0.27 um) and the M4 tracks of the
SRAM pins (0.048 um) meet every 2.16 um, so the core height is rounded to the
nearest multiple of 2.16 um. The utilization then lands within about
0.6 points of 52%.

The core must be at least 90 um tall to hold the 84 um SRAM, its halo and a
channel, so its least height is 90.72 um (42 x 2.16 um) in a die of
475.20 x 95.04 um. The cell area that fills that core at 52% is listed below
for each G.

===  ==================  ================  =========================
G    SRAM area (um^2)    Core (um)         Least cell area (um^2)
===  ==================  ================  =========================
5    10,842              470.88 x 90.72    11,371
6    13,011              470.88 x 90.72    9,203
7    15,179              470.88 x 90.72    7,034
===  ==================  ================  =========================

G is chosen as the value from 5 to 7 whose placed cell count comes nearest
50,000 among those whose outline meets the height. The first placed trial at
G = 6 had 99,234 placed cells, about twice the estimate, so G = 5 comes
nearest. Its cell area sizes the core at 92.88 um, which meets the height. The
outline is sized from the synthesized cell area times the growth to placement
measured in that trial (1.14), and the height is rounded to a multiple of
2.16 um, where the row height and the SRAM pin pitch line up.

The figures that depend on synthesis and placement are listed below.

=========================================  ===========================================
Figure                                     Value
=========================================  ===========================================
NUM_GROUPS (G)                             5
placed cells (without taps)                87,336
standard-cell area (without taps)          12,434 um^2
core                                       481.68 x 92.88 um
die                                        486.00 x 97.20 um
utilization after placement                52.41 %
utilization after routing                  not routed yet
=========================================  ===========================================

11.2 Group slices
-----------------

Each 256x128 SRAM is 84 um tall and stands as a wall across the core. Its
obstruction covers M1 to M4, and its pins sit on one vertical edge on M4.
Over a wall only M5 to M7 pass, and M6 is the only horizontal signal layer.
Every SRAM stands flush with the north core edge, which leaves a strip of
6.72 um below a wall.

Each slice is as wide as its share of the cell and SRAM area. A slice in the
west half holds, from west to east, its wall with its pins facing east, the
logic, and a column with the 256x64 above the 64x21, pins facing west. The
64x21 sits against the column's back, so the rows beside it open onto the
logic. Slices in the east half are mirrored. A column therefore abuts the
next group's wall back to back, and no SRAM has pins on an abutting side.
Each SRAM has a halo of 2.0 um. The order from west to east at G = 6 is shown
below, where R is the register strip, Wg the wall of group g, Lg its logic and
Cg its column.

::

    R | W0 L0 C0 | W1 L1 C1 | W2 L2 C2 | hub | C3 L3 W3 | C4 L4 W4 | C5 L5 W5

At G = 6 a slice is about 71 um wide, which leaves about 37 um between the
wall and the column.

11.3 Hub and west strip
-----------------------

The hub holds ingest, the binning root, the governor, completion and the
register bank. It lies between groups G/2 - 1 and G/2 (integer division),
above the ingest and completion pins. For odd G the east side holds one more
group. The clk_reg side of the register port lies in a strip 10 um wide at the
west end, behind the west pins.

11.4 Bus crossing the walls
---------------------------

The strip of 6.72 um below a wall holds about 245 horizontal tracks (140 on M4
at 0.048 um, 105 on M6 at 0.064 um). The wires that cross the walls nearest the
hub on the west side are counted below.

=====================================================  ============
Signals                                                Wires
=====================================================  ============
item bus (two items, valids, group index, marker)      about 270
credits, permits and reports of each group beyond      15 per group
register crossing from the west strip                  77
=====================================================  ============

That is more than the strip holds, so the bus crosses the walls on M6, which
has 1,312 tracks over the 84 um wall, and no M6 power strap runs over a wall.

11.5 Pins
---------

North pins sit above each group's logic, in the table memories' bank order
from west to east (group 0 first). Each group has 308 pins on M5 at 0.144 um
(every third track), 44.4 um per group, centred on the group's logic and
reaching over its SRAMs where the logic is narrower. In west
to east order they are ``tm_bubble[g]``, ``tm_wr_valid[g]``, then group g's
bits of ``tm_wr_row``, ``tm_wr_be`` and ``tm_wr_data``, each from its lowest
bit. This order is the north pin order of the hand-off.

The 324 south pins are centred below the hub on M5 at the same pitch. The 115
west pins are on M4. The south and west pins are placed by the pin placer
within those regions, and their order is not fixed.

==============
12 Power grid
==============

The grid has M1 and M2 followpins along the rows, M5 and M6 straps over the
standard cells, and M8 and M9 straps that carry the block's VDD and VSS pins.
Over the SRAMs the M5 straps meet the macros' M4 supply pins. No M6 strap runs
over a wall, which leaves M6 to the bus. Signals use M2 to M7.

The static drop limit is 2% per rail, 14 mV at 0.7 V. The drop analysis uses
the SRAM figures below at 850 MHz, which are estimates, and the activity of
the workload run for the standard cells.

=================  ==================
Macro              Power (estimate)
=================  ==================
fakeram_256x128    4 mW
fakeram_256x64     2.5 mW
fakeram7_64x21     1 mW
one group          7.5 mW
=================  ==================

At G = 5 the SRAMs draw 37.5 mW, 54 mA at 0.7 V. The strap pitch is the widest
that keeps the drop within the limit.

=================
13 Timing budget
=================

The constraints and derates are listed below.

=============================  ====================================================
Item                           Value
=============================  ====================================================
clk_core period                1176.5 ps
uncertainty                    35 ps setup, 8 ps hold
on-chip variation              5% early and late, on cells and nets
SRAM Liberty                   typical only, derated by 10%
SRAM clock to output           218 ps typical, 240 ps derated
SRAM setup                     50 ps typical, 55 ps derated
port register arrival          within 5% of the period (59 ps) of the mean
crossings, reset inputs        maximum delay of one clk_core period, no hold check
=============================  ====================================================

An LVT scan flip-flop at SS takes about 85 ps from clock to output and needs
about 30 ps of setup. A register-to-register path then has about 950 ps for
logic and wire after the 5% derate and some clock skew, a path from an SRAM
about 830 ps, and a path into an SRAM about 950 ps. No combinational path
crosses more than half the slot, and every port has a register next to its
pin.

The port budgets count from the mean clock arrival at the port registers. They
are listed below with the time left inside the block, after uncertainty, the
flip-flop's own delay, the 59 ps arrival spread and the derate.

=====  ==================================  ============  ===============  ============
Edge   Ports                               Clock         Outside budget   Inside
=====  ==================================  ============  ===============  ============
north  ``tm_bubble``                       clk_core      input 530 ps     about 500 ps
north  ``tm_wr_*``                         clk_core      output 470 ps    about 500 ps
south  ``in_valid``, ``in_data``,          clk_core      input 640 ps     about 390 ps
       ``cpl_ready``
south  ``in_ready``, ``cpl_valid``,        clk_core      output 590 ps    about 390 ps
       ``cpl_data``
west   ``reg_*``                           clk_reg       4.0 ns each way  about 5.9 ns
west   scan                                mode's clock  40% of period    about 60%
=====  ==================================  ============  ===============  ============

===================================
14 Cells and threshold voltages
===================================

SLVT cells make up at most 32% of the cells, and LVT is unrestricted.
Flip-flops, clock gates and clock buffers are LVT, so the design holds no SLVT
sequential cell. Synthesis maps every register to an LVT ``DFFHQN``
flip-flop and never inserts a clock gate of its own. The clock gates come from
their wrapper, and each flip-flop is swapped for the ``SDFH`` scan flip-flop of
the same drive at the floorplan, with ``SE`` on ``scan_en``.

=====================
15 Late kit update
=====================

The late update of the kit bans every SLVT sequential cell, the smallest drive
of each buffer and inverter, and AOI and OAI cells with four or more inputs.
It raises wire capacitance by 12% on M1 to M3 and by 8% on M4 to M7. The
original design holds no SLVT sequential cell and keeps setup margin and
placement room for upsizing.

The ECO applies the update by script to a copy of the kit in the build folder
and starts from the frozen routed database. It swaps or decomposes each banned
instance, repairs timing with the allowed cells only, and routes
incrementally. It leaves no banned instance and moves no SRAM or pin. The RTL
and scripts of the frozen design stay as they are, and the ECO release,
``levuka_tue_eco``, meets the same targets.

====================================
16 Verification and sign-off names
====================================

The names used by sign-off are listed below.

==============  ====================================================
Item            Name
==============  ====================================================
level           ``levuka_tue`` (flat), ECO release ``levuka_tue_eco``
modes           ``func`` (main), ``shift``
clocks          ``clk_core``, ``clk_reg`` (equal to the ports)
bench figures   ``FIGURE drain_entries_per_kcycle N``, ``FIGURE groups G``
==============  ====================================================

The workload run (``+test=workload``) measures the drain. It streams one batch
of at least 16,000 records spread round robin over the groups, each on a row
that is not open, with a notice to every group in every cycle and budgets that
never bind. It counts the entries written at the ports over 8,000 cycles of
steady state, from the cycle in which every group has written its first row,
and the window closes before the last record enters ingest. The sign-off goal
is at least 250 entries per 1000 cycles for each group. The run also gives the
activity for the power analysis.

The merge, issue and permit rules of sections 4.3 and 5 are model-checked
before the RTL (``make model``). One model follows the messages between merge,
issue, governor and port, and one follows the merge pipeline cycle by cycle
with its tables and bypass. They check ownership of a set, data, write order
and deadlock, and each counterexample becomes a directed case of
``+test=merge``.
