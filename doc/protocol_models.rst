.. ----------------------------------------------------------------------------
.. protocol_models.rst: Murphi models of the write-ordering protocol
.. ----------------------------------------------------------------------------

===============
Protocol models
===============

1 Design
========

A bank group must write the rows of a table memory in stream order, while
records merge into open rows, the issue takes rows out of the cache, the
governor grants permits and the neighbour offers bubbles. Two Murphi models
check this protocol with Rumur before the RTL is written. Both model one bank
group at the smallest size where two records can meet on one set, one row or
one bucket.

``model/murphi/tue_messages.m`` is the message model. Each unit (ingest, row
merge, issue, governor, neighbour, completion) moves in steps of its own, and
the units talk through queues of messages: records and batch markers in stream
order, permit requests, grants carrying the table, permit uses and batch
reports. Sets open, turn busy and close as whole steps. A message that arrives
in a state that does not expect it stops the check with an error (a grant
with no request waiting, a use with no permit outstanding, a report with no
batch in flight, a grant out of request order).

``model/murphi/tue_merge_pipeline.m`` is the cycle model. One rule is one
clock cycle of the row merge and the issue, with the tag SRAM and the row SRAM
(single port, read data in the next cycle), the open and busy flops, the age
queue, the tag compare and write-back stages, the bypass of the pending tag
word, the two staged rows and a port register. Only the stalls and bypasses
that the Levuka-TUE specification states in sections 4.3 to 4.5 are in it.
Each cycle takes its inputs from the rule's parameters: the next item from
the reorder buffer, a notice, a grant, and whether the issue or the merge goes
first at the SRAM ports.

In both models an entry is the record's position in the stream (1 to 4), so a
larger entry is a newer one. Fields that carry no meaning in a state (the tag
and row words of a closed set, a word whose valid bit is clear, an empty queue
slot) are undefined, which keeps the state space small and makes any read of
them an error.

2 Sizes
=======

The sizes below are the smallest at which records collide on a set, a port row
and a bucket.

=====================  =====================  =====================
Item                   Message model          Cycle model
=====================  =====================  =====================
Bank groups            1                      1
Sets                   2                      2
Rows                   2, one per set         2, one per set
Tables                 2                      2
Words per row          2                      2
Records                up to 4                up to 4
Batches                up to 2                up to 2
Staged rows            2                      2
Table bucket depth     1 or 2                 1
Global bucket depth    1 or 2                 2
=====================  =====================  =====================

Each row has a set of its own, so two rows meet on a set when they come from
the two tables. Two tables that map a row number to one group share the port
row, so these two tags miss on one set and write the same table-memory row,
which is the harder case for write order. In the message model the bucket
depths are chosen at reset (four start states). The tables and words are
scalarsets there, so Rumur folds states that differ only by a renaming.

3 Properties
============

The models check the properties in the following table.

===========  ==============================================================
Property     Check
===========  ==============================================================
Data         At every batch report, and once the stream has drained, the
             table memory holds for each row and word the entry of the last
             record to it.
Order        A port write never carries an entry for a row and word that is
             older than the one the table memory already holds.
Ownership    A set holds one row at a time, so a merge write-back lands
             only in an open set whose tag word names its row. The age queue
             holds exactly the open sets not yet selected, and only the set
             under issue is busy. A merge that lands in a busy set after the
             issue's tag read shows as lost data (case 5.1).
Budget       Grants never exceed the tokens. For every bucket the level plus
             the permits outstanding stays within the depth. Every permit is
             accounted for, and a group holds at most two.
Completion   A batch is reported only after the rows opened before its
             marker have been written, for a batch that has ended, in order.
Deadlock     From every reachable state the stream can drain (a Rumur
             ``liveness`` property), with notices and grants arriving.
===========  ==============================================================

4 Results
=========

The figures below come from two runs of ``make -f mk/model.mk model
BUILD=/var/cache/levuka-tue/model`` with Rumur v2025.02.02 (Debian package
``rumur``), verifiers compiled by ``cc -O2 -mcx16`` and run on 4 threads. The
time is the verifier's own, state search and liveness proof together. The
whole target, with the variants of section 5, took 8 min 14 s and 7 min 51 s.
It runs outside CI.

=====================  ===========  ======  ==========
Model                  States       Time    Result
=====================  ===========  ======  ==========
tue_messages           5,287,984    115 s   no error
tue_merge_pipeline     743,221      145 s   no error
=====================  ===========  ======  ==========

The table gives the first run. The second took 114 s and 141 s. Each model
must finish in 300 s, and the make target fails a run that takes longer. Most
of the time goes into the liveness proof. The state search itself takes 24 s
in the message model and 18 s in the cycle model.

5 Counterexamples
=================

With every rule in place neither model found an error. Each variant below is a
model with one switch constant set false, so that one rule or bypass is
removed. The make target builds each variant, expects it to stop on the named
property and prints its trace. The search is multithreaded and stops at the
first error, so the trace and the number of states searched differ between
runs. The table gives the figures of both runs, and the steps below follow the
traces of the first run. In the second run, for example, the staging-order
variant failed with two copies of a row of one table granted out of order.
Each testbench case below is meant as a directed case of ``+test=merge``.

=======================================  =============================  =========  ===================  =================
Variant                                  Switch set false               Fails on   States               Time
=======================================  =============================  =========  ===================  =================
tue_merge_pipeline_no_issue_wait         ``ISSUE_WAITS_FOR_MERGE``      Ownership  11,443 and 11,478    under 1 s
tue_merge_pipeline_no_staging_order      ``STAGING_ORDER``              Order      347,567 and 19,263   7 s and under 1 s
tue_messages_no_staging_order            ``STAGING_ORDER``              Order      342,519 and 336,028  1 s and 1 s
tue_merge_pipeline_no_tag_bypass         ``TAG_BYPASS``                 Data       312,634 and 78,553   6 s and 1 s
tue_merge_pipeline_missed_record_waited  ``ISSUE_SKIPS_MISSED_RECORD``  Deadlock   710,293 and 710,293  177 s and 171 s
=======================================  =============================  =========  ===================  =================

5.1 Issue reads the tag before a merge writes it back
------------------------------------------------------

Without the wait of the issue's tag read for merges already started on the
set, the issue takes a row while a merge into it is still in flight:

1. Record 1 (table 1, row 0, word 0) opens set 0.
2. Record 2 (table 1, row 0, word 0) reads the tag word of set 0. In the same
   cycle the issue selects set 0 and marks it busy.
3. Record 2 hits and moves to the write-back stage, and the issue reads the
   tag word.
4. The issue goes first at the ports in the next cycle, holds the write-back,
   reads word 0 (entry 1) and closes the set.
5. Record 2 is written back into the closed set, and the ownership check
   fails. The port would write entry 1, and entry 2 would be lost.

When the merge adds a word that the row did not hold and its write-back goes
first, the tag word that the issue read lacks that word's valid bit, and the
word is left out of the row. Either way a word is lost at the port. The make target accepts a
failure of the ownership or the data check for this variant.

Testbench case: the issue fills the staged rows ahead of the bubbles, so the
case is timed by freeing a staged row. On one group, with no bubble offered,
fill both staged rows with rows of two other sets. Send (A, R, word 1), then
(A, R, word w) one cycle later, with w = 0 and w = 1 in turn. Offer one bubble
at each delay from 0 to 8 cycles after the second record (one run per delay
and word), then a bubble in every cycle. Every run must leave the second
record's entry in word w of row R, and for w = 0 the first record's entry in
word 1, with the writes in stream order, before the batch completes.

5.2 A newer copy of a row is granted before an older one
---------------------------------------------------------

Without staging order, a notice takes the oldest staged row that holds its
permit, and the governor grants whichever request its buckets allow. Stale
data is then left in the table memory:

1. Record 1 (table 1, row 1, word 0) opens set 1. The issue stages it as copy
   A and asks for a table 1 permit.
2. Record 2 (table 0, row 1, word 0) opens set 1 again. The issue stages it
   as copy B and asks for a table 0 permit.
3. Copy B is granted first (as when table 0 has a token and table 1 has none)
   and written, with entry 2 in word 0.
4. Copy A is granted later and written, so word 0 of row 1 goes back from
   entry 2 to entry 1.

The message model without staging order fails on the same case.

Testbench case: map tables A and B to one group for the bank of row R. Set
TABLE_DEPTH of A to 1 and TABLE_RATE of A to 0x0001, and empty A's bucket with
one record to another row of A that is written first. Then send, in one batch,
(A, R, word 1), (B, R, word 0) and (B, R, word 1), with a bubble in every
cycle. The port must write row R first with word 1 from the A record alone,
then with both B entries, and the B row must wait for A's token although B has
tokens.

5.3 Pending tag word not bypassed
----------------------------------

Without the bypass from the write-back stage to the tag compare, a valid bit
is lost:

1. Record 2 (table 0, row 1, word 1) opens set 1.
2. Record 3 (row 1, word 0) and record 4 (row 1, word 1) read the tag word in
   consecutive cycles. Both read it before record 3 writes it back.
3. Record 4 writes back a tag word without record 3's valid bit, so the issue
   leaves word 0 out of the row and entry 3 is lost.

Testbench case: on one group, with no bubble offered, fill both staged rows
with rows of two other sets, so that row R stays open. Send (A, R, word 1),
then one beat with (A, R, word 0) in slot 0 and (A, R, word 1) in slot 1, and
then offer a bubble in every cycle. The port must write row R with word 0
from the second beat's slot 0 and word 1 from its slot 1.

5.4 Issue waits for a record that missed
-----------------------------------------

If the issue counts a record that missed on its set as a merge already
started, the group deadlocks:

1. Record 3 (table 1, row 1, word 0) opens set 1.
2. Record 4 (table 0, row 1, word 0) reads the tag word of set 1 in the cycle
   the issue selects the set.
3. Record 4 misses and waits for set 1 to close. The issue waits for record 4
   before its tag read, so neither moves again.

Testbench case: map tables A and B to one group for the bank of row R. With
no bubble offered, fill both staged rows with rows of two other sets. Send
(A, R, word 0) and then (B, R, word 0), and offer one bubble at each delay
from 0 to 8 cycles after the second record (one run per delay), then a bubble
in every cycle. Both copies of row R must be written in stream order, and the
batch must complete within 200 cycles of its last record.

6 Decisions for the specification
=================================

The models needed the following choices. Those that the Levuka-TUE
specification does not yet state should go into its sections 4.3 to 4.5.

1. The cycle model sets the busy bit when the issue takes the set from the age
   queue, at least one cycle before its tag read, and holds new records on the
   set from then on. Rule 1 of the specification's section 4.3 sets it at the
   tag read. Because the tag read waits for merges already started, a steady
   run of hits on the set could then hold the issue off although the issue has
   first use of the ports. The busy bit should be set when the set is taken.
2. A merge already started on a set is a record in the tag compare stage that
   has not missed, or a record in the write-back stage. A record that missed
   writes nothing until the set closes and is not waited for (case 5.4 above).
3. A merge on an open set has three stages: tag read, compare on the read
   data, and write-back of the tag word and the row word in one cycle. A
   record on a closed set writes the tag word and the row word in one cycle
   without a read.
4. The order of the issue and the merge at the SRAM ports is chosen anew in
   every cycle, issue first (as in the specification's section 4.4) or issue
   last, so any fixed or rotating order is covered. Among the merge accesses
   the write-back comes first, then the reopen of a record that missed, then
   the merge head.
5. The compare stage takes the write-back stage's pending tag word in place of
   the SRAM read data when both hold the same set. While an issue access holds
   the write-back, a hit in the compare stage waits with it and is compared
   again in every cycle against the pending word.
6. A record that missed stays in the compare stage and holds the records
   behind it. When its set is closed and not busy it opens the set without a
   read and joins the age queue.
7. A batch marker is taken only when the compare and write-back stages are
   empty.
8. The issue handles one row at a time. It takes the staged row and asks for
   the permit with the tag read, reads the valid words lowest first, one per
   cycle, and clears the open and busy bits with the last word read. The model
   starts the word reads in the cycle the tag data arrives. The schedule in
   the specification's section 8 starts them one cycle later. That should open
   no new case, because the set is busy and no merge on it is in flight, but
   the model does not check it.
9. A grant can return before the row's words are read. A notice takes only the
   oldest staged row, and only when it is complete and holds its permit.
   Otherwise the slot passes, even if the other staged row is ready.
10. The governor serves only the oldest request of each group (specification,
    section 5.1). A row whose table has no token therefore holds back the
    group's next row of another table. This is the cost of staging order,
    because two tables that map a row number to one group write the same
    table-memory row.
11. Data and order are stated per group, port row and word, not per table.
12. The RTL never reads the tag word of a closed set, or a row word whose
    valid bit is clear.

7 Limits
========

The models leave out the following, which the testbench must cover.

* More than one group: binning and credits, completion across groups, the
  rotating priority and the global bucket shared by groups.
* Ingest (the beat split, sequence checks, disabled tables), the reorder
  buffer's capacity, resets, register writes and the clk_reg crossing.
* Four words per row and 64 sets, and two rows of one table on one set. The
  set collisions are those between two tables on one row number.
* Fractional rates. The message model adds tokens only while a request waits,
  since a token added earlier is seen only by a later grant. The cycle model
  keeps only the permits outstanding against the depths (table 1, global 2).
* Governor latency. A grant may arrive in the cycle after its request, sooner
  than the two register stages allow, which covers every later arrival.
* The fixed notice latency. The cycle model has one port register, and the
  message model leaves out notices that pass, because they change no state.
* Fairness. The deadlock check shows that the stream can drain from every
  state, not that it must drain when the inputs favour other work.
