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
flat. The routed block holds about 100,000 standard cells (section 1.3), and
as one flat block it needs no abstract views and no budgets between levels.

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
``tue_clock_gate``, ``tue_sync_2ff``, ``tue_sync_clear``, ``tue_reset_sync``).

1.3 Placed size
---------------

The requirements estimate about 50,000 placed cells, a figure made for six
bank groups that comes to about 44,000 at five. The placed design holds
87,434 standard cells before the clock tree (run P5, without taps and fill),
and the clock tree, hold repair and routed-design repair bring it to the
figure that the releases record gives for the routed design (section 6). The placed cells are
listed below by unit beside the estimate (``make unit-cells``).

=====================  ===============  ===============  ===============
Unit                   Estimate         Synthesized      Placed (P5)
=====================  ===============  ===============  ===============
bank group (each)      6,000            10,231           9,692 to 9,706
  input FIFO                                             1,967
  reorder buffer                                         1,269
  row merge                                              1,141
  age queue                                              1,943 to 1,957
  issue, staged rows                                     2,477
  port registers                                         881
ingest                 3,000            6,591            6,196
binning                4,000            7,783            6,896
governor               3,500            12,272           12,092
completion             1,000            1,535            1,445
registers              2,500            7,300            6,732
port buffers           none             none             1,961
repair buffers, ties   none             none             3,624
total at G = 5         44,000           86,753           87,434
=====================  ===============  ===============  ===============

The units alone hold 81,849 cells, 1.9 times the estimate. Each bank group
holds 3,700 cells more than estimated, because the estimate left out the
staged rows and the port registers. The issue stage with its two staged rows
(604 flip-flops) takes 2,477 cells and the age queue 1,943, together three
quarters of a whole group in the estimate. The governor holds 32 table
buckets with their counters and the permit queues, 3.5 times its estimate,
and is mostly arithmetic (990 of its 12,092 cells are flip-flops). The
register bank holds a rate, a depth and a group map for each of the 32 tables
in about 1,300 flip-flops. Ingest and binning are about twice their
estimates, mostly in the beat FIFO (1,352 flip-flops) and the item pipeline
of binning (1,180). The port and repair buffers of placement add 5,585 cells
that no estimate counted, and the clock tree and hold buffers follow after
placement.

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

The sum level / 256 + outstanding never exceeds the depth, except that a
depth write withdraws no permit already granted. The sum grows by at most
rate / 256 in a cycle and falls by one for each permit used. Over any window
of W consecutive cycles, with the registers constant over the window and the
300 cycles before it, the port writes therefore obey the following bounds:

* writes of table t are at most ``TABLE_DEPTH[t] + ceil(TABLE_RATE[t] x W / 256)``,
* all writes are at most ``GLOBAL_DEPTH + ceil(GLOBAL_RATE x W / 256)``.

The use report reaches the governor a fixed number of cycles after the port
write, which only shifts the window. After a depth is lowered, the rows that
hold permits, at most two in each group, may still be written beyond these
bounds.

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

An access crosses by a four-phase handshake. The clk_reg side passes a
request to the core only after two rising edges have sampled ``reg_req`` high.
It loads ``reg_write``, ``reg_addr`` and ``reg_wdata`` only while ``reg_req``
is high and the port is idle, which is at the first of those edges, and holds
them until the next request. The request passes through ``tue_sync_2ff`` into
clk_core, and the core captures the fields only after it sees the synchronized
request. The core performs the access, holds the read data in a register and
raises its acknowledge, which passes into clk_reg through ``tue_sync_clear``.
This is a two-flop synchronizer whose first stage ``rst_core_n`` clears
directly. The clk_reg side then loads ``reg_rdata`` and raises ``reg_ack``.
The falling phase crosses the same way. Section 10.3 gives the reason for the
second edge, the held fields and the clear.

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
output directly. Every register resets synchronously except the first stage
of the register port's acknowledge synchronizer, which ``rst_core_n`` clears
directly. The clock gates are open while the reset is asserted.

The minimum lengths follow from what each reset must clear.

* ``rst_core_n`` needs 2 cycles for the synchronizer, 2 for the gate enable
  register and the clock-gate latch, and 1 to load the reset values. It must
  also clear the register handshake. The core's acknowledge falls with the
  reset values, within 3 clk_core cycles of the fall. The pin also clears the
  first stage of the port's acknowledge synchronizer at once, and the second
  stage takes the cleared value at the next rising clk_reg edge. An
  acknowledge already in the synchronizer therefore rises within one clk_reg
  period (10 ns) of the fall, and only while the pin is low if the reset lasts
  longer than that. The request stays high, so the core performs the access
  again after the reset. The minimum is 16 clk_core cycles (18.8 ns), with
  clk_core and clk_reg running.
* ``rst_reg_n`` needs 2 clk_reg cycles for the synchronizer and 1 to load the
  reset values. A request raised after the fall is first sampled no earlier
  than the edge at which the synchronizer's first stage samples the pin low.
  The port passes a request on only after a second edge, at which the
  synchronized reset already holds it back, and the fields stay those sampled
  with the request. The core must then see the request fall and clear its
  acknowledge, which takes about 4 clk_core cycles (4.7 ns), within one more
  clk_reg cycle. The minimum is 4 clk_reg cycles with both clocks running.

The first stage of the acknowledge synchronizer is the kit's ``DFFASRHQNx1``
with its ``RESETN`` on ``rst_core_n``. The flow maps no flip-flop with an
asynchronous clear, so the ``tue_sync_clear`` wrapper holds the kit cell. The
clear is released while the core is still in reset and its acknowledge is
low, so the release meets a low input and cannot make the stage metastable.
The maximum delay on the reset pins (section 13.1) also bounds the path to
the clear.

The effect of each reset at the ports is given in the Levuka-TUE interface,
section 8.

10.4 Scan
---------

Test is full scan with 16 chains, and every flip-flop is on a chain. Chains 0
to 14 hold clk_core registers and chain 15 holds the clk_reg registers, so no
chain changes clock. Chains are stitched by location after placement. No chain
ends on a synchronizer's first stage, so no scan output is driven by a
flip-flop that samples an asynchronous input. Each chain ends on the register
with a plain synchronous reset (not one whose reset waits for an enable) that
is nearest its ``scan_out`` pin, so every scan output is known after reset in
functional operation and its wire stays short. ``scan_out`` is tied low in the
RTL and is driven by the chain ends after stitching. In shift mode the clock
gates are open and the reset synchronizers are bypassed.

The first stage of the acknowledge synchronizer (``DFFASRHQNx1``) has no scan
form in the kit, so the flow places a scan multiplexer of its own in front of
its D pin. This is an ``AO22x1`` that selects the chain input while
``scan_en`` is high and the functional D while it is low, with an ``INVx1``
giving the inverted ``scan_en``. The flop is then stitched like the other
scan flops. Its clear comes from ``rst_core_n``, which is held high in shift
as the other reset pins are, so the flop shifts as a plain flip-flop.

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

The figures that depend on synthesis and placement are listed below for the
trial that sized the outline (run P2) and for the two released databases
(runs P9 and K1). P9 keeps the placement of run P5.

===============================  ================  ================  ================
Figure                           P2 (trial)        P9 (original)     K1 (release 1.0)
===============================  ================  ================  ================
NUM_GROUPS (G)                   5                 5                 5
placed cells before the tree     87,336            87,434            n/a (ECO)
cells after routing              not routed        99,975            101,238
standard-cell area               12,434 um^2       13,700 um^2       13,984 um^2
core                             481.68 x 92.88    481.68 x 92.88    481.68 x 92.88
die                              486.00 x 97.20    486.00 x 97.20    486.00 x 97.20
utilization after placement      52.41 %           52.45 %           n/a (ECO)
utilization after routing        not routed        55.25 %           55.88 %
===============================  ================  ================  ================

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
wall and the column. The block is built at G = 5, with the hub between
groups 1 and 2:

::

    R | W0 L0 C0 | W1 L1 C1 | hub | C2 L2 W2 | C3 L3 W3 | C4 L4 W4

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

The grid runs from the M1 and M2 followpins along the rows to straps on M5 to
M9. The chip lands on the M9 straps, and each of them is a block pin along its
whole length. Every strap pair holds one VDD and one VSS strap. The layers are
listed below (offsets from the core's lower left corner).

=====  ===========  =========  ===========  ============  =====================================
Layer  Direction    Width      Pair pitch   Spacing       Role
=====  ===========  =========  ===========  ============  =====================================
M1     horizontal   0.018 um   0.54 um      followpins    cell rails
M2     horizontal   0.018 um   0.54 um      followpins    cell rails, stacked to M5
M5     vertical     0.12 um    1.62 um      0.072 um      rails to M6
M6     horizontal   0.288 um   2.7 um       0.096 um      M5 to M7, across the SRAMs too
M7     vertical     0.416 um   2.7 um       0.224 um      M6 to M8
M8     horizontal   1.6 um     10.8 um      1.2 um        distribution
M9     vertical     1.6 um     10.8 um      1.2 um        block pins, 45 VSS and 44 VDD
=====  ===========  =========  ===========  ============  =====================================

Each step between layers is a via array at every crossing. The arrays from
V6 up have a cut pitch of 78 nm (V6, V7) and 114 nm (V8), because the
default arrays break the deck's cut spacing. The M7 straps carry the step
from M6 to M8, so no via stack needs an M6 pad taller than the deck's 640 nm.
M8 and M9 straps keep 1.2 um apart, above the deck's 1 um spacing for wide
metal.

Over each SRAM a macro grid adds M5 straps that cross the SRAM's M4 supply
pins, at a pair pitch of 2.16 um over the reorder buffers and row SRAMs and
1.08 um over the 5.5 um wide tag SRAMs, so that each tag SRAM is fed by
several straps of each rail. These straps end on the core grid's M6 straps,
which cross every SRAM.

The static drop limit is 2% per rail, 14 mV at 0.7 V. The analysis adds the
SRAM figures below to each SRAM's Liberty power and takes the workload run's
activity for the standard cells.

=================  ==================
Macro              Power (estimate)
=================  ==================
fakeram_256x128    4 mW
fakeram_256x64     2.5 mW
fakeram7_64x21     1 mW
one group          7.5 mW
=================  ==================

The M5 and M6 pitches set the drop. The worst point of the earlier grid (M5
at 5.4 um, M6 at 5.4 um, M8 and M9 at 21.6 and 43.2 um, and no M7) was a tag
SRAM fed through one M5 strap, at 4.1% on VDD. Halving the M6 pitch alone
gave 2.6%, and halving the M5 pitch alone 2.4%, both short of the limit.
The flow's own drop analysis (``make ir``, sheet resistances from the kit's
RC figures, M8 and M9 taken as M7) compared the grids on one placement with
the per-instance power of the earlier sign-off run. The grid above read
1.31% on VDD and 1.28% on VSS there. Sign-off read 0.69% on VDD and 0.73% on
VSS on the routed design of run P5, fed over the M9 straps.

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

The routed design is closed with margin on the limits: setup slack of at
least 20 ps at SS, for the kit update's added wire capacitance, and hold slack
of at least 5 ps at FF and TT, because a block reads 4 to 6 ps worse in the
chip's flat timing than alone. Both hold in func and shift mode. The margins
are flow settings and do not change the constraints.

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

13.1 Timing exceptions
----------------------

The constraints hold four case values that set the modes, one more in shift
mode for the reset pins, and six path exceptions that both modes share. Every
path exception lies between the two asynchronous clocks or starts at a reset
pin. No multicycle path and no false path lies inside one clock, so no
exception rests on a proof or an assertion.

The path exceptions are listed below with the endpoints that each covers on
the routed database of run P5 (``make exception-report``).

.. list-table::
   :header-rows: 1

   * - SDC command
     - func
     - shift
     - Endpoints
     - Reason
   * - ``set_max_delay 1176.5 -ignore_clock_latency -from clk_reg -to clk_core``
     - 44
     - 44
     - ``reg_bank``: request synchronizer first stage (1), ``write_captured``
       (1), ``address_captured`` (10), ``data_captured`` (32)
     - request level through ``tue_sync_2ff``, held buses captured at least
       two cycles after they settle (section 7)
   * - ``set_max_delay 1176.5 -ignore_clock_latency -from clk_core -to clk_reg``
     - 33
     - 33
     - ``reg_port``: acknowledge synchronizer first stage (1), ``reg_rdata``
       (32)
     - acknowledge level through ``tue_sync_clear``, read data held while the
       acknowledge is high (section 7)
   * - ``set_false_path -hold -from clk_reg -to clk_core``
     - 44
     - 44
     - as for the maximum delay from clk_reg
     - as for the maximum delay from clk_reg
   * - ``set_false_path -hold -from clk_core -to clk_reg``
     - 33
     - 33
     - as for the maximum delay from clk_core
     - as for the maximum delay from clk_core
   * - ``set_max_delay 1176.5 -ignore_clock_latency -from {rst_core_n rst_reg_n}``
     - 4
     - 0
     - first stage of both reset synchronizers (2) and the two test-mode
       select gates where the paths stop (2)
     - reset pins sampled by ``tue_reset_sync`` (section 10.3)
   * - ``set_false_path -hold -from {rst_core_n rst_reg_n}``
     - 4
     - 0
     - as for the maximum delay from the reset pins
     - as for the maximum delay from the reset pins

In shift mode ``test_mode`` routes each reset pin past its synchronizer to the
reset of about 5,000 registers. The reset exceptions then reached all of them,
which is wider than their reason, and they covered 10,006 of the 10,322
excepted endpoints that the sign-off run of P4 recorded. The reset pins are
held high during shift (Levuka-TUE interface, section 8.4), and the shift
constraints now say so by a case value, so the reset exceptions match paths in
func mode only.

``rst_core_n`` also reaches the clear of the acknowledge synchronizer's first
stage (section 10.3), which the reset exceptions cover in func mode. That
endpoint is not in the counts of run P5 above, because the synchronizer of
that run had no clear.

The crossing exceptions cover the registers of the handshake and nothing else.
The sign-off crossing check proves the synchronizer, qualified and reset
schemes, and the testbench runs ``+test=registers`` and ``+test=resets``
read back every register through the handshake and reset each domain in every
cycle of a transfer. No assertion of the testbench checks the two-cycle
settling of the held buses directly.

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
instance, repairs timing with the allowed cells only, and routes every
signal net but the clock nets again from the guides (section 15.6). It leaves no banned instance and moves no SRAM or pin. The RTL
and scripts of the frozen design stay as they are, and the ECO release,
``levuka_tue_eco``, meets the same targets.

15.1 Updated kit
----------------

``flow/kit_update.py`` reads the installed ASAP7 kit and writes the updated
copy into ``build/kit`` (``make kit``). The installed kit is never written,
and no file of either kit is committed. The libraries are those that
``cell_libs`` in the flow settings reads at SS, TT and FF, which are the
INVBUF, AO, OA and SIMPLE libraries at LVT and SLVT and the sequential library
at LVT. The SLVT sequential library is read for its cell names only, because
the flow never reads it. The outputs are listed below.

==================================  ==========================================================
Output                              Contents
==================================  ==========================================================
``lib/NLDM/*``                      the libraries the flow reads, banned cell groups removed
``banned/*``                        the banned cells' original groups, one library per source
``setRC.tcl``                       the layer RC script with capacitances scaled
``rcx_patterns.rules``              the extraction rules with capacitances scaled
``dont_use.txt``                    the banned cells, one name per line
``kit_update.tcl``                  kit paths, banned cells with their rule, extended dont-use
``summary.txt``                     the script's summary and the cell-by-cell list
==================================  ==========================================================

A cell group is removed whole, from its ``cell`` line to its closing brace,
and every other line of a library stays as it is. Compressed libraries are
written compressed under the same names. The libraries in ``banned`` carry
the source library's header with ``_banned`` added to the library name, so
that they never stand in for the updated ones.

15.2 Banned cells
-----------------

Every rule is applied to each Vt and corner, and the three corners ban the
same cells. The rules read the cells as follows.

* SLVT sequential. A cell with the ``_ASAP7_75t_SL`` suffix whose Liberty
  group holds a ``ff``, ``latch`` or ``statetable`` group or is an integrated
  clock gate. These are the 33 cells of the SLVT sequential library
  (``DFF*``, ``SDF*``, ``DHL*``, ``DLL*`` and ``ICG*``). No other SLVT library
  holds a sequential cell.
* Smallest drive. A buffer or inverter is a cell with one input and one
  output whose function is that input or its complement. The drive follows
  the last ``x`` of the name, with ``p`` as the decimal point (``xp33`` is
  0.33, ``x5p33`` is 5.33). A family is the name with its drive taken out, so
  a variant letter after the drive (the ``f`` of ``BUFx4f``) makes a family of
  its own. The cell with the smallest drive of each family is banned.
* AOI and OAI with four or more inputs. An inverting AND-OR or OR-AND cell is
  named ``AOI`` or ``OAI`` followed by its input groups, or, for the
  multi-level cells, by alternating ``A`` and ``O`` stages ending in ``I``
  (``A2O1A1I``, ``A2O1A1O1I``, ``O2A1O1I``). The inputs are counted from the
  Liberty input pins and equal the sum of the digits of the name.

The buffer and inverter families are the same at LVT and SLVT. Their drives
and the banned member of each are listed below. The four hold buffers have one
drive each (0.67), so each is the smallest of its own family and all four are
banned.

==================  =======================================  ===================
Family              Drives in the kit                        Banned
==================  =======================================  ===================
``BUFx*``           2, 3, 4, 5, 8, 10, 12, 24                ``BUFx2``
``BUFx*f``          4, 6, 12, 16                             ``BUFx4f``
``CKINVDCx*``       5.33, 6.67, 8, 9.33, 10, 11, 12, 14,     ``CKINVDCx5p33``
                    16, 20
``HB1x*``           0.67                                     ``HB1xp67``
``HB2x*``           0.67                                     ``HB2xp67``
``HB3x*``           0.67                                     ``HB3xp67``
``HB4x*``           0.67                                     ``HB4xp67``
``INVx*``           0.33, 0.67, 1, 2, 3, 4, 5, 6, 8, 11, 13  ``INVxp33``
==================  =======================================  ===================

The AOI and OAI cells of the kit and their inputs are listed below. The cells
with three inputs (``AOI21`` and ``OAI21`` at every drive) stay allowed.

=====================================================  ======  ===========
Cells                                                  Inputs  Banned
=====================================================  ======  ===========
``AOI21x1``, ``AOI21xp33``, ``AOI21xp5``               3       no
``OAI21x1``, ``OAI21xp33``, ``OAI21xp5``               3       no
``AOI211x1``, ``AOI211xp5``, ``OAI211xp5``             4       yes
``AOI22x1``, ``AOI22xp33``, ``AOI22xp5``               4       yes
``OAI22x1``, ``OAI22xp33``, ``OAI22xp5``               4       yes
``AOI31xp33``, ``AOI31xp67``, ``OAI31xp33``,           4       yes
``OAI31xp67``
``A2O1A1Ixp33``, ``O2A1O1Ixp33``, ``O2A1O1Ixp5``       4       yes
``AOI221x1``, ``AOI221xp5``, ``OAI221xp5``             5       yes
``AOI311xp33``, ``OAI311xp33``                         5       yes
``AOI32xp33``, ``OAI32xp33``                           5       yes
``A2O1A1O1Ixp25``                                      5       yes
``AOI222xp33``, ``OAI222xp33``                         6       yes
``AOI321xp33``, ``OAI321xp33``                         6       yes
``AOI33xp33``, ``OAI33xp33``                           6       yes
``AOI322xp5``, ``OAI322xp33``                          7       yes
``AOI331xp33``, ``OAI331xp33``                         7       yes
``AOI332xp33``, ``OAI332xp33``                         8       yes
``AOI333xp33``, ``OAI333xp33``                         9       yes
=====================================================  ======  ===========

The number of banned cells at each Vt is listed below. Every banned cell
appears at both Vts except the sequential ones, which are SLVT only.

=====================  =====  =====
Rule                   LVT    SLVT
=====================  =====  =====
SLVT sequential        0      33
smallest drive         8      8
AOI and OAI, 4 inputs  38     38
total                  46     79
=====================  =====  =====

Note that ``BUFx2_ASAP7_75t_L``, the buffer that the synthesis settings name
for port feed-throughs and as the driver that ABC assumes, is banned. The
frozen design keeps it, and the ECO must not insert it.

15.3 Wire capacitance
---------------------

The capacitance factor of each routing layer is listed below. M8 and M9 carry
power only and are not scaled, and no resistance changes.

=====  ======  ================================================
Layer  Factor  Layer RC script
=====  ======  ================================================
M1     1.12    ``set_layer_rc`` capacitance (a placeholder, 1e-10)
M2     1.12    ``set_layer_rc`` capacitance
M3     1.12    ``set_layer_rc`` capacitance
M4     1.08    ``set_layer_rc`` capacitance
M5     1.08    ``set_layer_rc`` capacitance
M6     1.08    ``set_layer_rc`` capacitance
M7     1.08    ``set_layer_rc`` capacitance
=====  ======  ================================================

The averaged lines ``set_wire_rc -signal`` and ``-clock`` serve estimates
before routing, where the layer of a wire is not known. Each takes the
capacitance-weighted mean factor of the layers that the flow routes that kind
of net on, as listed below.

============  ==========  =======
Line          Layers      Factor
============  ==========  =======
``-signal``   M2 to M7    1.09324
``-clock``    M4 to M7    1.08
============  ==========  =======

The extraction rules hold one table per wire layer (``Metal N``, where N
counts the routing layers from M1) and per neighbourhood (``OVER``,
``UNDER``, ``DIAGUNDER`` and ``OVER m UNDER n``). OpenRCX reads each row of
such a table as four numbers, listed below. Both capacitance columns of every
row are scaled by the factor of the table's own layer (``Metal 1`` to
``Metal 7``), whatever the neighbouring layer. The ``RESOVER`` tables hold
resistance against two distances and no capacitance, and stay as they are.

======  ============================  ======
Column  Quantity                      Scaled
======  ============================  ======
1       distance to the neighbour     no
2       coupling capacitance          yes
3       ground (fringe) capacitance   yes
4       resistance                    no
======  ============================  ======

15.4 Use in the flow
--------------------

A stage of the ECO sources ``build/kit/kit_update.tcl`` after the flow
settings. This points ``lib_dir``, ``rc_script`` and ``rcx_rules`` at the
updated kit and adds the banned cells to ``dont_use``. The SRAM libraries keep
their installed paths, because they are not changed. A stage that opens a
database still holding banned instances also reads the libraries in
``build/kit/banned`` for its corner, so that those instances link and keep
their original timing until they are replaced.

``flow/eco_kit_sta.tcl`` (``make kit-sta CORNER=SS``) times a routed database
on the updated kit, in one session for each mode at one corner. It extracts
the parasitics with the updated rules, fails when a loaded driver lacks them,
reads the mode's SDC, and reports the worst and total setup and hold slack,
the failing endpoints, the slew and capacitance violations, and the banned
instances by rule and by unit.

15.5 Checks
-----------

Each check is shown to fail on a damaged copy by its own self-test. The
checks are listed below.

==============================  ==========================  ==================================================
Check                           Target                      Fails when
==============================  ==========================  ==================================================
``tests/kit/check_kit_update``  ``check-kit``               a library differs from the installed one other
                                                            than by the banned groups, a banned cell is left,
                                                            or a capacitance is not scaled by its layer's
                                                            factor
``tests/kit/check_banned``      ``check-banned``            the netlist instantiates a banned cell
``tests/kit/check_srams``       ``check-srams``             an SRAM origin or orientation, or a pin's layer,
                                                            shape or placement, differs from the frozen DEF
==============================  ==========================  ==================================================


15.6 Replacement and repair
---------------------------

The ECO stage (``make kit-eco``) opens the frozen routed database with the
updated kit and runs the routed-design ECO of the original flow on it, with
the replacement below as its first edit (``flow/kit_swap.tcl``). A buffer or
inverter of the smallest drive takes the next drive up of its family and Vt,
and an SLVT register would take its LVT twin. An AOI or OAI of four or more
inputs becomes the AO or OA of the same structure, at the smallest allowed
drive not below the old one, followed by an ``INVx1`` of the same Vt. Pin
names are the same in both, so each input keeps its net. The clock tree holds
only ``CKINVDCx5p33`` of the banned cells, and its change is a resize. The
replacements and the repair's new and resized cells are then legalized among
the locked cells, with the sign-off margins of section 13 and the repair's
slew and capacitance margins. As in the original flow's ECO stage, the
global route is updated for the changed nets only, and then every signal net
but the clock nets is routed again in detail from the global-route guides,
since routing only the changed nets among the old wires left router markers
that did not clear (run P5). A clock net keeps its wires unless the repair
or the replacement changed its pins (a resized clock inverter), so that the
clock arrivals that the hold repair timed are the arrivals after routing.
Supply wiring, the SRAMs and the pins are not rerouted or moved, and
``check-srams`` holds the final DEF to the frozen one.

Both ECOs time their repair on placement estimates of every net with the
start's extraction read on top, so that a net that the repair splits or
creates is estimated again rather than kept with the extracted wire of the
loads it lost (run P8). The kit swap edits the database outside the
repair, so it estimates the nets again and rereads the extraction after its
edits. Both ECOs repair against a design-wide slew limit of the cells' 320 ps less
the ECO's 20% slew margin, because ``repair_design`` judges the slew at a
net's loads at SS alone and without its own margin, while a wire-bound
net's load slew reads up to 10% higher at FF and moves by several percent
in the reroute. A fix stage follows each ECO (``make fix``, ``make
kit-fix``). It reads the parasitics of the ECO's result, extracted in a
session of its own, repairs any net still over a limit and, where setup or
hold is under its sign-off margin at SS, TT or FF, the paths under it
(aiming at the fix margins of ``flow/settings.tcl``, 4 ps above the
sign-off margins). It routes only the changed nets, and it writes its start
unchanged when nothing misses. The kit fix stage runs ``flow/kit_fix.tcl``, which
marks only the dont-use cells that the updated Liberty holds and then runs
the same fix stage, because ``set_dont_use`` stops on a banned cell that
the updated Liberty no longer has.

The ECO release's sign-off reads the updated Liberty at each corner, with
the banned cells' own Liberty as an extra library. The synthesized netlist,
which the size and equivalence checks read, still holds banned cells. The
final netlist holds none, which ``check-banned`` shows.

====================================
16 Verification and sign-off names
====================================

The names used by sign-off are listed below.

==============  ====================================================
Item            Name
==============  ====================================================
level           ``levuka_tue`` (flat), ECO release ``levuka_tue_eco``,
                low-power release ``levuka_tue_lp``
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

==================
17 Low-power level
==================

The low-power level ``levuka_tue_lp`` (release 1.1) has the function, ports,
outline, pin places and SRAM places of release 1.0 and is built from
synthesis on the updated kit. It stops the clock of registers and SRAMs in the
cycles in which they cannot change. Its goals are a workload power of at most
96.0 mW and a standard-cell power (total less macro) of at most 36.6 mW,
15.7% and 15.0% under release 1.0's 113.86 and 43.05 mW.

17.1 Where the power goes
-------------------------

The figures below come from the release run of ``levuka_tue_eco`` in run C2
(per-instance table and pin activity of the workload), at TT and 850 MHz. A
bank group's clock is on in 89.6% of the cycles.

=====================  ========  ==================================================
Group                  mW        Contents
=====================  ========  ==================================================
macro                  70.81     37.50 from the SRAM figures (15 x 7.5 mW), 33.31 from
                                 the clock-pin energy of the fakeram Liberty
clock                  16.35     640 leaf buffers (4.37), 1,444 dummy loads (2.57),
                                 upper tree, SRAM leaf buffers and gates
sequential             16.65     bank groups 10.25, binning 1.92, ingest 1.59,
                                 register bank 1.37, governor 1.12, completion 0.36
combinational          10.05
total                  113.86
=====================  ========  ==================================================

The fakeram Liberty charges 1.345 pJ on each rise and each fall of the clock
pin, with no condition on ``ce_in``, so an SRAM costs 2.29 mW at full clock
whether it is enabled or not. A flip-flop costs 1.12 uW at full clock in
internal power (984 ingest FIFO flops, 1.106 mW), and the leaf buffers and
dummy loads add 0.45 uW for each of the 15,397 clock sinks.

17.2 Clock gates
----------------

Every new gate is a ``tue_clock_gate`` (``ICGx2_ASAP7_75t_L``) with ``SE`` on
``scan_en | test_mode`` and ``ENA`` equal to the load condition of the
registers that it drives. Each register keeps that condition as its load
enable as well, so a register that is clocked while its gate is held open (by
``SE``, in shift and in test mode) behaves exactly as in release 1.0. The
gates are listed below with the clock duty that each enable had in the
workload of release 1.0.

====  ======================  =========  =====  =============================================  ======
Step  Registers or macro      Flops      Gates  ``ENA``                                        Duty
====  ======================  =========  =====  =============================================  ======
S     each SRAM               15 SRAMs   15     the SRAM's ``chip_enable``                     0.53 to 0.60
R1    row issue slot data,    2,560      40     ``row_read_done`` and the word's slot and      0.037
      one 64-bit word each                      index
R2    row issue slot fields   270        10     ``tag_read_done`` and ``tail`` equal to the     about 0.15
                                                slot
R3    group input FIFO        1,820      20     the entry's column write and row               about 0.07
      entries
R4    ingest FIFO entries     984        4      ``ready_register`` and the write pointer at     about 0.23
                                                the entry
R5    register bank           1,283      6      global settings: reset or a write. Rate,       under 0.01
                                                depth and map pages: reset or a write to
                                                the page. Request fields: the capture
                                                cycle. Read data: ``perform``
R6    completion batch table  216        4      ``close_valid`` and the close index at the      under 0.01
                                                entry
====  ======================  =========  =====  =============================================  ======

The registers of R1 to R3 and the SRAMs sit behind their group's gate, so
their duty falls from 0.896. The others are on the free clock. A register
without a reset in release 1.0 has none here. The settings of R5 are reset
through their gates, whose enables hold ``rst``.

17.3 Expected saving
--------------------

Each step saves the flops' count times 1.57 uW (1.12 internal and 0.45 of
leaf clock) times the fall in duty, and an SRAM saves 2.29 mW times the fall
in its duty. The subtree below a register gate stands in for the leaf buffers
that its registers had, so its power is assumed to follow their duty. The
table below gives the saving expected of each step.

====  =========================================  ==========
Step  Derivation                                 Saving (mW)
====  =========================================  ==========
S     5 x 2.29 x (0.364 + 0.300 + 0.300)         11.0
R1    2,560 x 1.57 uW x 0.859                    3.5
R2    270 x 1.57 uW x 0.75                       0.3
R3    1,820 x 1.57 uW x 0.83                     2.4
R4    984 x 1.57 uW x 0.77                       1.2
R5    1,283 x 1.57 uW x 0.99                     2.0
R6    216 x 1.57 uW x 0.99                       0.3
====  =========================================  ==========

R1 to R6 are expected to save 9.7 mW of standard-cell power, less about
0.15 mW for the 99 new gates, which gives about 33.5 mW of cell power against
the goal of 36.6 mW and about 93 mW in all against 96.0 mW. The macro share
rests on the fakeram model and on the SRAM figures of section 12, so it is an
estimate. The dummy loads (2.57 mW) are kept in reserve: the tree builder can
leave them out, at some cost in skew, if the placed design misses a goal.

17.4 Timing of the gates
------------------------

A register gate is placed at the centre of the clock pins that it drives,
inside the group's slice, before the tree is built, so that its subtree
starts beside its registers. The tree builder hangs every gate on a tree of
its own for non-register sinks and balances the gated subtrees only coarsely
against the registers of the same branch (about 100 ps apart in the first
build). After the build, each gate's clock pin therefore moves to the clock
buffer output within 40 um whose SS arrival, plus the gate's delay and its
subtree, comes closest to the mean arrival of the branch's own registers
(``cts_gate_taps.txt``). Every ``ENA`` above is a function of registers
through at most a compare and an AND, so the clock-gating setup check at SS
has nearly the whole period less the subtree's latency.

The SRAM gates take the place of release 1.0's SRAM leaf buffers, one tree
level above the nearest leaf buffer's input and 6 to 17 um from the SRAM's
clock pin. An SRAM clock pin loads 25 fF, which an ``ICGx2`` drives with about
91 ps of delay and 165 ps of slew at SS, so the SRAM gates are sized to
``ICGx8DC`` in the tree stage (38 ps and 45 ps, against 45 ps and 38 ps of the
BUFx12 that it replaces). Their enables are the SRAMs' own ``ce_in``, which
had over 300 ps of setup slack at the SRAM pin in release 1.0. The SRAM clock
then arrives about where it did in release 1.0, and the hold repair at the
SRAM inputs (50 ps at every corner) keeps its task.

17.5 SRAM read data
-------------------

With ``ce_in`` low at an edge, the SRAM of release 1.0 gives an unknown
``rd_out`` (section 4.7), while a stopped SRAM holds its last read word. The
design reads ``rd_out`` only in the cycle after an edge with ``ce_in`` high,
so the difference never reaches a register that is used. This is shown by the
equivalence proofs of section 17.7, in which the release 1.0 unit's SRAM
output is left free after such an edge.

17.6 Scan
---------

In shift (``scan_en`` high) and in test mode (``test_mode`` high) every gate
is held open by ``SE``, so every flip-flop shifts and every SRAM is clocked. A
scan chain stays on one branch: the clock below one bank group's gate, or the
free ``clk_core``, with the gates below it counted in. Inside each stripe of a
chain the registers of one clock net stay together, so a chain crosses from
one gate's registers to another's once for each net. Those links get hold
repair like other shift paths.

17.7 Checks
-----------

The locked testbench runs unchanged on the level's RTL. Each changed unit is
compared with its release 1.0 version by a miter from reset, in which every
output must be equal in every cycle (``make lp-equivalence``). ``make
lp-gate-idle`` repeats the idle-gating proof of the group gates on the
level's RTL. ``make lp-test-enable`` covers the ``SE`` pin of every gate, and
``make lp-gate-clocks`` shows every gate clocked from ``clk_core`` or its
group gate through wires alone. Each has a self-test that fails on a
damaged copy.

17.8 Measured power
-------------------

The power of each group on the workload is given below for release 1.0 (run
C2's release run of ``levuka_tue_eco``), for three stages of run L1 and for
the final database of run L2. Tree 4 was estimated before routing, with the
workload activity of that stage's netlist and wires from placement (the
same estimate on release 1.0's original tree stage read 0.8 mW under its
sign-off power). The routed database before its ECO, L1's final database of
the fix stage and L2's final database were measured by the sign-off power
check.

=====================  ============  ==========  ==========  ==========  ==========  ==========
Group (mW)             Release 1.0   L1, tree 4  L1, routed  L1, final   L2, final   Saving
=====================  ============  ==========  ==========  ==========  ==========  ==========
macro                  70.81         59.31       59.59       59.59       59.59       11.22
clock                  16.35         10.67       10.66       10.66       10.67       5.68
sequential             16.65         10.36       10.37       10.33       10.30       6.35
combinational          10.05         9.89        10.32       10.54       10.82       -0.77
cells                  43.05         30.92       31.35       31.53       31.79       11.26
total                  113.86        90.23       90.94       91.12       91.38       22.48
=====================  ============  ==========  ==========  ==========  ==========  ==========

The saving is that of L2's final column. The SRAM gates took 11.2 mW from
the macro group (11.0 expected), and the register gates took 11.3 mW from
the cells (9.7 expected), most of the difference in the clock group, whose
gated subtrees stop with their gates. Against the tree estimate, the
repair buffers added 0.65 mW (L1) and 0.93 mW (L2, whose global route
repairs to tighter aims) to the combinational group.
The macro figure rests on the fakeram Liberty and the SRAM figures of
section 12, so its share of the saving is an estimate.
