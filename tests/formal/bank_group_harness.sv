// ----------------------------------------------------------------------------
// bank_group_harness.sv: bank group with its reachable-state invariant
// ----------------------------------------------------------------------------

module bank_group_harness #(
    parameter GROUP = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire [1:0]   in_valid,
    input  wire [255:0] in_item,
    input  wire         perm_grant,
    input  wire         tm_bubble,
    output wire         credit_return,
    output wire         perm_req,
    output wire [4:0]   perm_req_table,
    output wire         perm_used,
    output wire [4:0]   perm_used_table,
    output wire         batch_done,
    output wire         tm_wr_valid,
    output wire [17:0]  tm_wr_row,
    output wire [31:0]  tm_wr_be,
    output wire [255:0] tm_wr_data,
    output wire         idle,
    output wire         invariant,
    output wire [62:0]  stored_ok,
    output wire [62:0]  window_ok,
    output wire [6:0]   state_ok
);

    // ========================================================================
    // Governor
    // ========================================================================

    // Requests not yet answered by a grant. The governor grants a group only
    // from its own request queue, which rst clears together with the grant
    // register, so a grant reaches the group only while a request is owed.
    reg  [2:0] owed;
    wire       granted = perm_grant && (owed != 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            owed <= 3'd0;
        end else begin
            owed <= owed + {2'd0, perm_req} - {2'd0, granted};
        end
    end

    tue_bank_group #(
        .GROUP (GROUP)
    ) group (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (test_enable),
        .in_valid        (in_valid),
        .in_item         (in_item),
        .credit_return   (credit_return),
        .perm_req        (perm_req),
        .perm_req_table  (perm_req_table),
        .perm_grant      (granted),
        .perm_used       (perm_used),
        .perm_used_table (perm_used_table),
        .batch_done      (batch_done),
        .tm_bubble       (tm_bubble),
        .tm_wr_valid     (tm_wr_valid),
        .tm_wr_row       (tm_wr_row),
        .tm_wr_be        (tm_wr_be),
        .tm_wr_data      (tm_wr_data)
    );

    assign idle = !group.clock_enable;

    // ========================================================================
    // Age queue
    // ========================================================================

    // Ones in a mask, summed as a tree so that a change of one bit alters a
    // single path, which keeps the count easy for the solver
    function automatic [6:0] ones(input [63:0] mask);
        reg [1:0] pairs [0:31];
        reg [2:0] fours [0:15];
        reg [3:0] eights [0:7];
        reg [4:0] sixteens [0:3];
        reg [5:0] halves [0:1];
        integer k;
        begin
            for (k = 0; k < 32; k = k + 1) pairs[k] = {1'b0, mask[2*k]} + {1'b0, mask[2*k+1]};
            for (k = 0; k < 16; k = k + 1) fours[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
            for (k = 0; k < 8; k = k + 1) eights[k] = {1'b0, fours[2*k]} + {1'b0, fours[2*k+1]};
            for (k = 0; k < 4; k = k + 1) sixteens[k] = {1'b0, eights[2*k]} + {1'b0, eights[2*k+1]};
            for (k = 0; k < 2; k = k + 1) halves[k] = {1'b0, sixteens[2*k]} + {1'b0, sixteens[2*k+1]};
            ones = {1'b0, halves[0]} + {1'b0, halves[1]};
        end
    endfunction

    wire [63:0] open = group.row_merge.open;
    wire [63:0] busy = group.row_merge.busy;
    wire        head_valid = group.row_merge.age_queue.head_valid;
    wire [5:0]  head_value = group.row_merge.age_queue.head_value;
    wire [5:0]  stored = group.row_merge.age_queue.stored;
    wire [5:0]  read_pointer = group.row_merge.age_queue.read_pointer;
    wire [5:0]  write_pointer = group.row_merge.age_queue.write_pointer;
    wire        store = group.row_merge.age_queue.store;
    wire        fetch = group.row_merge.age_queue.fetch;
    wire        bypass = group.row_merge.age_queue.bypass;
    wire        pop = group.row_merge.age_queue.pop;
    wire [5:0]  push_value = group.row_merge.age_queue.push_value;
    wire [6:0]  pointer_sum = {1'b0, read_pointer} + {1'b0, stored};
    wire [6:0]  pointer_wrap = (pointer_sum >= 7'd63) ? pointer_sum - 7'd63 : pointer_sum;
    wire [6*63-1:0] stored_set;
    wire [5:0]      storage [0:62];

    // The storage is read as a whole, because a reference to single words
    // makes the frontend widen the memory to 64 words
    assign storage = group.row_merge.age_queue.entry;

    genvar entry;
    generate
        for (entry = 0; entry < 63; entry = entry + 1) begin : content
            assign stored_set[6*entry +: 6] = storage[entry];
        end
    endgenerate

    // Ghost state: the storage entries that hold a queued set, the queued
    // sets, and the place of each (63 is the head register). The place makes
    // every queued set unique without comparing pairs of entries.
    reg  [62:0] filled;
    reg  [63:0] placed;
    reg  [5:0]  place [0:63];
    wire [62:0] filled_next = filled & ~({62'd0, fetch} << read_pointer) | ({62'd0, store} << write_pointer);
    wire [63:0] placed_next = placed & ~({63'd0, pop} << head_value) | ({63'd0, store | bypass} << push_value);

    always @(posedge clk) begin
        if (rst) begin
            filled <= 63'd0;
            placed <= 64'd0;
        end else begin
            filled <= filled_next;
            placed <= placed_next;
        end
    end

    always @(posedge clk) begin
        if (fetch) begin
            place[stored_set[6*read_pointer +: 6]] <= 6'd63;
        end
        if (bypass) begin
            place[push_value] <= 6'd63;
        end
        if (store) begin
            place[push_value] <= write_pointer;
        end
    end

    // A queued set is open, not busy and in its own place. Nothing is said of
    // open sets that are neither queued nor busy.
    generate
        for (entry = 0; entry < 63; entry = entry + 1) begin : position
            wire [5:0] offset = (entry >= read_pointer) ? entry - read_pointer : entry + 63 - read_pointer;
            wire [5:0] set = stored_set[6*entry +: 6];

            assign window_ok[entry] = (filled[entry] == (offset < stored));
            assign stored_ok[entry] = !filled[entry] || open[set] && !busy[set] && placed[set] && (place[set] == entry);
        end
    endgenerate

    // The oldest stored set is stated apart, so that a fetch needs no search
    wire [5:0] oldest = stored_set[6*read_pointer +: 6];
    wire       oldest_ok = (stored == 6'd0) || filled[read_pointer] && open[oldest] && !busy[oldest] && placed[oldest] && (place[oldest] == read_pointer);
    wire       head_ok = !head_valid || open[head_value] && !busy[head_value] && placed[head_value] && (place[head_value] == 6'd63);
    wire       pointers_ok = (read_pointer <= 6'd62) && (write_pointer <= 6'd62) && (pointer_wrap == {1'b0, write_pointer});

    // The queue never holds more sets than are placed, so it cannot overflow
    wire [6:0] queue_count = {6'd0, head_valid} + {1'b0, stored};
    wire       count_ok = (queue_count <= ones(placed)) && ((placed & ~(open & ~busy)) == 64'd0);

    // ========================================================================
    // Busy sets
    // ========================================================================

    // A row in issue holds a busy set from its tag read until its last word
    // read, and no two rows hold the same set
    wire        tag_read_done = group.row_issue.tag_read_done;
    wire [7:0]  slot_pending = group.row_issue.slot_pending;
    wire [35:0] slot_row = group.row_issue.slot_row;
    wire [2:0]  holder = {slot_pending[7:4] != 4'd0, slot_pending[3:0] != 4'd0, tag_read_done};
    wire [5:0]  holder_set [0:2];

    assign holder_set[0] = group.row_issue.tag_read_set;
    assign holder_set[1] = slot_row[7:2];
    assign holder_set[2] = slot_row[25:20];

    wire busy_ok = ((busy & ~open) == 64'd0)
                && (!holder[0] || busy[holder_set[0]])
                && (!holder[1] || busy[holder_set[1]])
                && (!holder[2] || busy[holder_set[2]])
                && !(holder[0] && holder[1] && holder_set[0] == holder_set[1])
                && !(holder[0] && holder[2] && holder_set[0] == holder_set[2])
                && !(holder[1] && holder[2] && holder_set[1] == holder_set[2]);

    // ========================================================================
    // Issue slots and permits
    // ========================================================================

    wire [1:0] rows_pending = group.row_issue.rows_pending;
    wire       tail = group.row_issue.tail;
    wire       fill = group.row_issue.fill;
    wire       head = group.row_issue.head;
    wire       leave_valid = group.row_issue.leave_valid;
    wire       leave_slot = group.row_issue.leave_slot;
    wire [1:0] slot_ready = group.row_issue.slot_ready;
    wire [1:0] slot_permit = group.row_issue.slot_permit;
    wire       grant_slot = group.row_issue.grant_slot;
    wire       row_read_done = group.row_issue.row_read_done;
    wire       row_read_slot = group.row_issue.row_read_slot;
    wire       row_read_last = group.row_issue.row_read_last;

    // Rows in slots, oldest at head. Every pending row is at one stage of its
    // permit: tag read, request, owed by the governor, in the grant register,
    // or held in its slot.
    wire [1:0] loaded = rows_pending - {1'b0, tag_read_done};
    wire [1:0] occupied = (loaded == 2'd2) ? 2'b11 : (loaded == 2'd1) ? (2'b01 << head) : 2'b00;
    wire [1:0] permits = slot_permit & ~({1'b0, leave_valid} << leave_slot);
    wire [1:0] permit_count = {1'b0, permits[0]} + {1'b0, permits[1]};
    wire [3:0] permit_flow = {3'd0, tag_read_done} + {3'd0, perm_req} + {1'b0, owed} + {3'd0, group.grant} + {2'd0, permit_count};
    wire [1:0] slot_ok;

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : slot
            wire [3:0] pending = slot_pending[4*index +: 4];

            assign slot_ok[index] = (pending == 4'd0 || occupied[index])
                                 && (!slot_ready[index] || (occupied[index] || leave_valid && leave_slot == index) && pending == 4'd0);
        end
    endgenerate

    wire issue_ok = (rows_pending <= 2'd2) && (!tag_read_done || rows_pending != 2'd0)
                 && (tail == (head ^ (loaded == 2'd1)))
                 && (slot_ok == 2'b11)
                 && (!row_read_done || occupied[row_read_slot] && !slot_ready[row_read_slot])
                 && (!row_read_done || (row_read_slot == fill) == !row_read_last)
                 && (!row_read_done || !row_read_last || slot_pending[4*row_read_slot +: 4] == 4'd0)
                 && (row_read_done || row_read_slot == fill)
                 && (leave_slot == (head ^ leave_valid))
                 && (perm_req || perm_req_table == 5'd0)
                 && (permit_flow == {2'd0, rows_pending})
                 && (grant_slot == (head ^ permit_count[0]))
                 && (permit_count != 2'd1 || permits[head]);

    // ========================================================================
    // Merge hold
    // ========================================================================

    // A record under a tag read, or holding its set, stays at the buffer head
    wire [1:0] occupancy = group.reorder_buffer.occupancy;
    wire       record_at_head = (occupancy != 2'd0) && group.reorder_buffer.output_head[90] && !group.row_merge.record_done;
    wire       merge_ok = ({1'b0, occupancy} + {2'd0, group.reorder_buffer.read_pending} <= 3'd2)
                       && (!group.row_merge.reading || record_at_head)
                       && (!group.row_merge.hold_valid || record_at_head);

    assign state_ok = {merge_ok, issue_ok, busy_ok, count_ok, pointers_ok, head_ok, oldest_ok};
    assign invariant = (stored_ok == {63{1'b1}}) && (window_ok == {63{1'b1}}) && (state_ok == {7{1'b1}});

endmodule
