.. ----------------------------------------------------------------------------
.. design_review.rst: findings of the design review and their fixes
.. ----------------------------------------------------------------------------

########################
Levuka-TUE design review
########################

======================
1 Architecture review
======================

The architecture was reviewed before design work by readers who had only the
requirements and the architecture. They worked concrete cases through it and
reported only faults they could show. Each finding below was checked, and the
specification was changed as stated. Sections named in the fix column are
those of the Levuka-TUE specification. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A group that asks for its permit only once a row is staged, and holds
       one permit, runs the refill and the permit round trip one after the
       other. It fills one bubble in 8 cycles, 0.75 entries per cycle at G = 6
       against the 1.5 required.
     - high
     - Two staged rows, the permit requested at the issue's tag read, up to two
       permits held. The cycle table shows the farthest group at one row every
       four cycles (sections 4.5 and 8).
     - ``+test=workload`` (drain figure), with a check that groups 0 and G - 1
       each write at least one row every four cycles with a notice in every
       cycle.
   * - 2
     - A tag read, a tag write-back, an issue read and an issue clear for every
       unmerged record fill the single tag port in every cycle at one row per
       four cycles. One lost cycle per row drops the drain to 1.2 entries per
       cycle.
     - high
     - An open bit per set in flops. Opening a closed set writes the tag word
       without a read, and the issue clears only the flop (section 4.3, rules
       1 and 2).
     - ``+test=workload``, with records that reuse a set every few records.
   * - 3
     - The issue reads set S (word valids 0001) while a record for the same row
       hits S. Depending on which write lands last, word 1 is lost, or S stays
       open outside the age queue and the next miss on S stalls the group for
       ever.
     - high
     - A busy bit from the issue's tag read until the open bit clears. A record
       on a busy set waits, then opens the set anew (section 4.3, rules 4 and 5).
     - ``+test=merge`` (a record to the row under issue at each offset from 0
       to 8 cycles, every entry checked at the port), ``make model`` (merge
       pipeline model).
   * - 4
     - Word valids lived only in the tag SRAM, which reset does not clear.
       After power-up most sets looked open but were in no age queue, so the
       first miss on one stalled the group and a hit merged into a row that
       never left.
     - high
     - The open bits in flops are cleared by reset, and SRAM contents from
       before a reset are never used (section 4.3, rule 1).
     - ``+test=resets`` (a core reset in mid-traffic with rows open, then
       records to those sets), four-state run from power-up.
   * - 5
     - The kit's SRAM models OR each write into the old word and start unknown.
       A first write leaves unknown bits where it writes zeros, and a later row
       on the same set and word reads the OR of both.
     - high
     - Overwrite models of the three macros, named as the macros, replace the
       kit's models in every simulation (section 4.7).
     - ``+test=merge`` writes one row-SRAM address twice with a bit cleared the
       second time, on RTL and netlist.
   * - 6
     - With one global token, groups 1 and 4 ask for tables 3 and 7 in one
       cycle. Priority held only within a table, so both were granted and the
       global level went to -1. Six grants could rest on one token.
     - high
     - One rotating priority over all groups, and never more grants in a cycle
       than the whole tokens of the global bucket or of any table bucket
       (section 5.1).
     - ``+test=budget`` (global depth 1 at a low rate, every group on its own
       table, grants per window checked against the reference model).
   * - 7
     - From power-up the clock-gate enable is unknown or reads idle, so the
       gated clock does not run and the group's registers never load their
       synchronous reset. ``tm_wr_valid`` stays unknown.
     - high
     - The synchronized reset holds every group's gate open (section 4.6).
     - Four-state run on the netlist from all unknown, ``+test=resets`` from a
       random state with every group idle.
   * - 8
     - At G = 5 with 44,000 cells the core is 415 x 82.9 um, lower than the
       84 um SRAM. At G = 6 the strip below the walls is about 6 um, about 200
       tracks, against about 270 bus wires each way.
     - high
     - Core at least 90 um tall, and G chosen among the values that meet it.
       The bus crosses the walls on M6 (1,312 tracks), and no M6 strap runs
       over a wall (section 11).
     - CI floorplan check of core height against SRAM height and halo,
       global-route overflow at the wall crossings.
   * - 9
     - Utilization and cell count are read after the scan swap (875 um^2, 2.2
       points), port buffers, taps and SRAM hold buffers. An outline sized
       from the synthesis count reaches about 55% against the 52% target.
     - medium
     - The outline is sized from a placed trial with scan flip-flops, taps and
       port buffers, and the utilization after routing is reported beside the
       target (section 11.1).
     - CI placement figures against the placed cell count and utilization of
       sign-off.
   * - 10
     - With 12,000 records, at most 11,994 entries fall in the 8,000-cycle
       window, which reads 1,499 per 1000 cycles, short of the target even for
       a perfect design.
     - medium
     - At least 16,000 records, and the window closes before the last record
       enters ingest (section 16).
     - ``+test=workload`` fails when fewer records remain than the window
       needs.

==================================
2 Later read of the architecture
==================================

A later read of the architecture, against the same requirements, found the
four cases below. Each was fixed in the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The issue reads a set's tag word while a merge on that set has read the
       word but not yet written it back. The merge then writes back a word
       that the issue has already taken, and its update is lost.
     - high
     - The issue's tag read waits until every merge already started on the
       set has written its tag word and its entry (section 4.3, rule 5).
     - ``+test=merge`` (the issue's tag read in each cycle of a merge on the
       same set), ``make model`` (merge pipeline model).
   * - 2
     - A row is staged twice, the second copy after a later record reopened
       its set. When the newer copy gets its permit first and leaves first,
       the older copy then overwrites it at the port.
     - high
     - Staged rows leave strictly in staging order. Permits are requested in
       staging order and granted in request order for each group (section
       4.3, rule 6, and section 5.1).
     - ``+test=merge`` and ``+test=budget`` (a row rewritten while its first
       copy waits for a permit under a binding budget), ``make model``
       (message model).
   * - 3
     - Staged rows hold granted permits while they wait for bubbles, and the
       bucket refills to its depth meanwhile. When bubbles return, the held
       permits and a full bucket give a burst of up to twice the programmed
       depth.
     - high
     - The level is capped at the depth less the permits outstanding, which
       gives the guaranteed window bound (sections 5.1 and 5.3).
     - ``+test=budget`` (bubbles withheld while permits are held, then offered
       in every cycle, writes per window checked against the bound).
   * - 4
     - A group's clock gate closes in the cycle after its last row is written,
       while its batch report or credit return is still in its output
       register. The register keeps its value while the clock is stopped, so
       the hub reads a report or a credit in every cycle until the gate
       reopens.
     - high
     - The enable stays high while a credit return, a batch report or a permit
       pulse is pending (section 4.6).
     - ``+test=batches`` (a group goes idle right after each marker, one
       completion checked per batch), on RTL and netlist.
