.. ----------------------------------------------------------------------------
.. interface.rst: Levuka-TUE ports, formats, registers and resets
.. ----------------------------------------------------------------------------

####################
Levuka-TUE interface
####################

=======
1 Pins
=======

Levuka-TUE has pins on three edges. The table-memory write ports and the
bubble notices are on the north edge, the ingest stream and the completion
port on the south edge, and the register port, clocks, resets and scan on the
west edge. G is the number of bank groups, read from the ``ID`` register.

The pins are listed below. The budget is the delay allowed outside the block,
counted from the mean clock arrival at the port registers. Every minimum
input and output delay is 0, and every pin is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 4 fF load.

=====  ===============  ===  =====  ========  ===============================
Edge   Pin              Dir  Width  Clock     Budget
=====  ===============  ===  =====  ========  ===============================
north  ``tm_bubble``    in   G      clk_core  input 530 ps
north  ``tm_wr_valid``  out  G      clk_core  output 470 ps
north  ``tm_wr_row``    out  18G    clk_core  output 470 ps
north  ``tm_wr_be``     out  32G    clk_core  output 470 ps
north  ``tm_wr_data``   out  256G   clk_core  output 470 ps
south  ``in_valid``     in   1      clk_core  input 640 ps
south  ``in_data``      in   256    clk_core  input 640 ps
south  ``in_ready``     out  1      clk_core  output 590 ps
south  ``cpl_valid``    out  1      clk_core  output 590 ps
south  ``cpl_data``     out  64     clk_core  output 590 ps
south  ``cpl_ready``    in   1      clk_core  input 640 ps
west   ``clk_core``     in   1                850 MHz
west   ``clk_reg``      in   1                100 MHz, asynchronous to clk_core
west   ``rst_core_n``   in   1      async     1176.5 ps to its synchronizer
west   ``rst_reg_n``    in   1      async     1176.5 ps to its synchronizer
west   ``reg_req``      in   1      clk_reg   input 4.0 ns
west   ``reg_write``    in   1      clk_reg   input 4.0 ns
west   ``reg_addr``     in   10     clk_reg   input 4.0 ns
west   ``reg_wdata``    in   32     clk_reg   input 4.0 ns
west   ``reg_ack``      out  1      clk_reg   output 4.0 ns
west   ``reg_rdata``    out  32     clk_reg   output 4.0 ns
west   ``scan_en``      in   1      shift     40% of the period
west   ``test_mode``    in   1      static    40% of the period
west   ``scan_in``      in   16     shift     40% of the period
west   ``scan_out``     out  16     shift     40% of the period
=====  ===============  ===  =====  ========  ===============================

In the shift mode (``scan_en`` and ``test_mode`` high) both clocks run at
100 MHz and every pin is budgeted at 40% of the 10 ns period. Group g of a
north bus is the slice ``[18g +: 18]`` of ``tm_wr_row``, ``[32g +: 32]`` of
``tm_wr_be`` and ``[256g +: 256]`` of ``tm_wr_data``.

Every output comes straight from a flip-flop next to its pin, except
``scan_out``. Every input goes first into a flip-flop, except the clocks, the
resets, ``scan_en``, ``test_mode`` and ``scan_in``.

================
2 Ingest stream
================

2.1 Handshake
-------------

A beat transfers at a rising edge of clk_core at which ``in_valid`` and
``in_ready`` are both high. The host may raise ``in_valid`` in any cycle and
lower it again before a transfer, and it must hold ``in_data`` stable while
``in_valid`` is high and ``in_ready`` is low. ``in_ready`` does not depend on
``in_valid``. It is high only when the 4-entry ingest FIFO has a free entry
and the core is out of reset, and it may stay low for one cycle after an entry
frees.

2.2 Record format
-----------------

A beat carries two 128-bit records. Slot 0 is ``in_data[127:0]``, slot 1 is
``in_data[255:128]``, and the fields of each are listed below.

=========  ===============  ==================================================
Bits       Field            Use
=========  ===============  ==================================================
63:0       entry            64-bit word to be written
65:64      word select w    word of the 256-bit row
83:66      row              table-memory row, bank = row[1:0]
88:84      table            0 to 31
120:89     sequence         checked only, never used for order
125:121    reserved         ignored
126        batch end        closes the batch after this record
127        valid            a slot with valid low is ignored whole
=========  ===============  ==================================================

2.3 Stream rules
----------------

The following rules hold for the stream:

* Records are applied in stream order (beat order, then slot 0 before
  slot 1), which is sequence order while each sequence matches ``SEQ_NEXT``.
  After a sequence break stream order still decides, and the break is
  reported in the completion record.
* A slot with valid low is ignored, its batch end included. A beat with no
  valid slot is accepted and dropped.
* ``SEQ_NEXT`` holds the expected sequence. For each valid record, a sequence
  that differs from it sets the batch's sequence-break flag, and ``SEQ_NEXT``
  then becomes the record's sequence + 1 modulo 2^32. The record is processed
  either way.
* A record goes to the group in field row[1:0] of ``GROUP_MAP[table]``. A
  record whose table is disabled in ``TABLE_ENABLE``, or whose group field is G
  or more, is dropped, is never written and sets the batch's disabled-table
  flag. It still counts in the batch's record count.
* A valid record with batch end closes the current batch after itself.
  Batches are numbered from 0 after a core reset.
* A batch is in flight from the cycle its batch-end record leaves the ingest
  FIFO until its completion record transfers. At most 4 batches are in flight.
  A beat whose batch ends would raise the count above 4 waits in the FIFO, and
  ``in_ready`` falls once the FIFO is full. When only slot 1's batch end
  would raise the count above 4, slot 0 goes on alone and slot 1 waits.

===========================
3 Table-memory write ports
===========================

3.1 Notice and latency
----------------------

``tm_bubble[g]`` high in a cycle is one notice, a free slot for group g. A
notice in every cycle is legal. The latency from a notice to its write is
3 cycles, exactly, with both port registers included. If ``tm_bubble[g]`` is
high in cycle c (sampled by the rising edge that ends cycle c), group g either
writes in cycle c + 3 (``tm_wr_valid[g]`` high during cycle c + 3, sampled by
the neighbour at the edge that ends it) or leaves the slot unused
(``tm_wr_valid[g]`` low in cycle c + 3). ``tm_wr_valid[g]`` is never high in
a cycle c + 3 for which ``tm_bubble[g]`` was low in cycle c.

A group fills a notice when, in cycle c + 1, its oldest staged row is complete
and holds its permit. Otherwise the slot passes unused.

3.2 Write format
----------------

A write carries one row. The fields of group g are listed below.

=================  ========================================================
Field              Content
=================  ========================================================
``tm_wr_row``      row[17:0] of the record
``tm_wr_be``       bits 8w+7:8w are 0xFF if word w is valid in the row, else 0x00
``tm_wr_data``     word w in bits 64w+63:64w, zero where its enables are 0x00
=================  ========================================================

While ``tm_wr_valid[g]`` is low, ``tm_wr_row``, ``tm_wr_be`` and
``tm_wr_data`` of group g are zero. The port carries no table number, so two
tables that map a row to one group and row share the port row address.

3.3 Order and throughput
------------------------

For every group, row and word, the writes of one (row, word) carry entries in
stream order, and the last of them carries the entry of the last record on
that (row, word). A row may be written more than once. Each write carries the
words merged into it since the previous write of the row.

With a notice in every cycle, budgets that never bind and every record
opening a new row, every group writes at least 250 rows in every 1000 cycles
in steady state, so G = 6 drains at least 1.5 entries per cycle.

=================
4 Completion port
=================

A completion record transfers at a rising edge of clk_core at which
``cpl_valid`` and ``cpl_ready`` are both high. Once ``cpl_valid`` is high it
stays high, with ``cpl_data`` stable, until the transfer. ``cpl_data`` is zero
while ``cpl_valid`` is low.

One record is sent for each batch, once every group has written the batch's
rows, and records go in batch order. No later than the cycle in which the
record of batch b transfers, every record of batches up to b has been written
at its port, or merged into a written row that carries a later record's entry
for the same (row, word).
The fields are listed below.

=======  ====================================================================
Bits     Field
=======  ====================================================================
31:0     sequence of the batch-end record
51:32    record count (valid records, dropped ones included), saturating at 2^20 - 1
55:52    batch number modulo 16
56       sequence break, set when some record's sequence was not the expected one
57       disabled table, set when some record was dropped
63:58    zero
=======  ====================================================================

===============
5 Register port
===============

The register port uses a four-phase handshake on clk_reg, in the following
steps:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds them stable until ``reg_ack`` is high.
2. The block performs the access in the core and then raises ``reg_ack``. For
   a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may start once ``reg_ack``
   is low.

With clk_core running and neither domain in reset, ``reg_ack`` rises at most
8 clk_reg cycles after the first clk_reg edge that samples ``reg_req`` high,
and falls at most 8 clk_reg cycles after the first edge that samples it low.
Outside a reset, ``clk_reg`` may stop, and ``clk_core`` may stop with a
register request pending, which is then served once ``clk_core`` runs again.

``reg_rdata`` is zero except while ``reg_ack`` is high for a read. ``reg_addr``
is a word address, and registers are 32 bits wide with unused bits reading 0.
Unmapped addresses read 0. Writes to them and to read-only registers are
ignored and acknowledged. A read has no side effect.

================
6 Register map
================

The registers are listed below. They live in the clk_core domain and are reset
by ``rst_core_n``. Addresses not listed are unmapped.

=========  ================  ====  ============  ==================================================
Address    Name              Type  Reset         Fields
=========  ================  ====  ============  ==================================================
0x000      ``ID``            RO    0x4C540000+G  [31:16] 0x4C54, [3:0] G
0x001      ``STATUS``        RO    0x00000008    [2:0] batches in flight (0 to 4), [3] ingest FIFO empty
0x002      ``SEQ_NEXT``      RW    0x00000000    expected sequence of the next record
0x003      ``TABLE_ENABLE``  RW    0xFFFFFFFF    bit t enables table t
0x004      ``GLOBAL_RATE``   RW    0x00000400    [15:0] tokens per cycle, 8.8 fixed point
0x005      ``GLOBAL_DEPTH``  RW    0x00000020    [7:0] whole tokens
0x006      ``BATCHES_DONE``  RO    0x00000000    completion records transferred, 32 bits, wrapping
0x040+t    ``TABLE_RATE``    RW    0x00000100    [15:0] tokens per cycle of table t, 8.8 fixed point
0x060+t    ``TABLE_DEPTH``   RW    0x00000008    [7:0] whole tokens of table t
0x080+t    ``GROUP_MAP``     RW    see below     group of table t for bank 0 [2:0], 1 [6:4], 2 [10:8], 3 [14:12]
=========  ================  ====  ============  ==================================================

Table t runs from 0 to 31. The reset value of field b of ``GROUP_MAP[t]`` is
(4t + b) modulo G, which at G = 6 gives 0x3210, 0x1054 and 0x5432 for tables 0,
1 and 2, repeating every three tables. A rate of 0x0100 is one token per cycle,
and the largest, 0xFFFF, is 255.996. ``SEQ_NEXT`` reads the current expected
sequence, not the value last written. A read of ``STATUS``, ``SEQ_NEXT`` or
``BATCHES_DONE`` returns the value held in one clk_core cycle between the
request and ``reg_ack``.

A write has taken effect in the core before its ``reg_ack`` rises. A rate
write acts from the next cycle, and a depth write clamps the bucket's level.

===============
7 Write budget
===============

Each table has a bucket, and one global bucket covers all writes. A write
needs a permit, which takes one token from its table bucket and one from the
global bucket. After a core reset every bucket is full.

A permit counts against the depth from its grant until its use report reaches
the governor. With the row complete and a notice in every cycle, a permit is
granted one cycle after its bucket holds the whole token, the row is on the
port four cycles after the grant, and the use report lowers the bucket two
cycles later (Levuka-TUE specification, sections 4.5 and 5.2). The token is
thus held for 7 cycles, and the refill of those cycles must fit beside it in
the depth. A table bucket therefore reaches its rate only with
``TABLE_DEPTH[t]`` at least ``TABLE_RATE[t] x 7 / 256 + 1``, and the global
bucket likewise. A permit that waits for its row or its notice is held longer.

A depth or rate of 0 stops the table, or all writes for the global bucket,
once the tokens are spent, and rows of that table wait. A row that waits for
a permit holds up every later row of its group, whatever its table, and the
batches of those rows.

For any window of W consecutive cycles, with the registers constant over the
window and the 300 cycles before it, the writes obey the following bounds:

* writes of table t are at most ``TABLE_DEPTH[t] + ceil(TABLE_RATE[t] x W / 256)``,
* all writes together are at most ``GLOBAL_DEPTH + ceil(GLOBAL_RATE x W / 256)``.

A depth write withdraws no permit already granted, so after a depth is
lowered the rows that hold permits, at most two in each group, may still be
written beyond these bounds.

==========
8 Resets
==========

Each reset pin is active low and asynchronous, and is synchronized into its
own domain. No port accepts a transfer while the logic behind it is in reset.
The minimum lengths are listed below.

=====================  ========================================  =========================
Reset                  Minimum length                            Clocks that must run
=====================  ========================================  =========================
``rst_core_n``         16 clk_core cycles                        clk_core and clk_reg
``rst_reg_n``          4 clk_reg cycles                          clk_core and clk_reg
both together          4 clk_reg cycles (40 ns), the longer      clk_core and clk_reg
=====================  ========================================  =========================

8.1 Core reset alone
--------------------

``in_ready``, ``tm_wr_valid`` and ``cpl_valid`` fall no later than the third
rising clk_core edge after ``rst_core_n`` falls and stay low until the reset
ends. A beat accepted before then is dropped by the reset, while a write or a
completion record that transfers before then is delivered. The whole core
returns to its reset state.
The FIFOs are emptied, open rows, staged rows and batches are dropped, the
registers take their reset values, and every bucket is full. Notices are
ignored, and nothing is written.

A register request pending during a core reset gets no acknowledge until the
core is out of reset, and is then performed. A write acknowledged after
``rst_core_n`` rises is therefore in effect, and a read acknowledged then
returns data read after the reset. An acknowledge can rise while
``rst_core_n`` is low only within one clk_reg period of its fall, for an
access performed before the reset, which the reset undoes. A write
acknowledged before the core reset is undone by it. ``in_ready`` rises
within 8 clk_core cycles after ``rst_core_n`` rises.

8.2 Register reset alone
------------------------

``reg_ack`` falls and ``reg_rdata`` becomes zero no later than the third
rising clk_reg edge after ``rst_reg_n`` falls, and both stay so until the
reset ends. ``reg_req`` is ignored meanwhile. The core sees the request fall
and clears its own acknowledge. The core performs no access but one that was
presented with ``reg_req`` high before ``rst_reg_n`` fell, and then with the
fields presented with it, whatever the host shows on ``reg_write``,
``reg_addr`` and ``reg_wdata`` during the reset. Core state is kept, and
traffic on the other ports goes on. A request that the core had already taken
may have been performed without an acknowledge, and the host repeats it after
the reset. A request raised in the first clk_reg cycle after ``rst_reg_n``
rises is served.

8.3 Both resets
---------------

With both resets asserted, each has the effect given above. They may be
released in either order.

8.4 Test mode
-------------

With ``test_mode`` high, each reset pin acts on its domain directly, without
the synchronizer. The reset pins are held high during shift.

=================================================
9 Requests that meet on one address or resource
=================================================

The outcome of every case in which two requests meet on one address or
resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two records of one beat on one row and word
     - Slot 1 wins. The last write of the word carries slot 1's entry, and an earlier write may carry slot 0's.
   * - Two records of one group on one set with a different table or row
     - The second waits until the first row is closed. Both rows are written, the first one first.
   * - A record on a set under issue
     - The record waits, then opens the set anew. Both copies of the row are written, the older first.
   * - Two tables mapped to one group and row
     - Both rows are written under one port row address, in the order their rows were opened.
   * - Permit requests on one table, or on the global bucket, in one cycle
     - One rotating priority over all groups, starting after the last granted group. No bucket grants more permits in a cycle than its whole tokens.
   * - A notice while no row is ready
     - The slot passes unused.
   * - A register access while clk_core is in reset
     - No acknowledge until the core is out of reset, then the access is performed.
   * - A register access while clk_reg is in reset
     - Ignored. A request taken by the core before the reset may have been performed, with its own fields (section 8.2).
   * - A record and a register write
     - Order free. A record accepted after the write's ``reg_ack`` rose sees the new value, and an earlier one may see either.
   * - A ``GROUP_MAP`` or ``TABLE_ENABLE`` write while records of the table are in flight
     - Order free between the old and the new mapping for those records. The host changes them only between batches, after the completion of the last batch sent and before the next record.
   * - A fifth batch end while 4 batches are in flight
     - The beat waits in the FIFO until a completion record transfers.
   * - A core reset between a notice and its write
     - The slot passes unused, unless the write transfers before the third rising clk_core edge after ``rst_core_n`` falls (section 8.1).
