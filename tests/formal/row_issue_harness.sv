// ----------------------------------------------------------------------------
// row_issue_harness.sv: row issue with its permit count invariant
// ----------------------------------------------------------------------------

module row_issue_harness (
    input  wire        clk,
    input  wire        rst,
    input  wire        age_valid,
    input  wire [5:0]  age_set,
    input  wire        hold_valid,
    input  wire [5:0]  hold_set,
    input  wire [20:0] tag_read_data,
    input  wire [63:0] row_read_data,
    input  wire        perm_grant,
    input  wire        tm_bubble,
    output wire        perm_req,
    output wire [4:0]  perm_req_table,
    output wire        environment,
    output wire [8:0]  issue_ok,
    output wire        invariant
);

    // ========================================================================
    // Governor side
    // ========================================================================

    // Requests owed by the governor, counted as in governor_harness.sv. A
    // grant passes only while a request is owed, which governor-grant proves
    // of the governor.
    reg  [2:0] owed;
    wire       granted = perm_grant && (owed != 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            owed <= 3'd0;
        end else begin
            owed <= owed + {2'd0, perm_req} - {2'd0, granted};
        end
    end

    // Grant and notice registers of the bank group
    reg grant;
    reg bubble;

    always @(posedge clk) begin
        if (rst) begin
            grant <= 1'b0;
            bubble <= 1'b0;
        end else begin
            grant <= granted;
            bubble <= tm_bubble;
        end
    end

    // The bank group runs the row issue on its gated clock. gate-idle proves
    // that an edge which the gate stops would change no register that is read
    // later, so one free clock gives the same requests.
    tue_row_issue #(
        .SET_WIDTH (6),
        .TAG_WIDTH (21)
    ) row_issue (
        .clk               (clk),
        .rst               (rst),
        .age_valid         (age_valid),
        .age_set           (age_set),
        .hold_valid        (hold_valid),
        .hold_set          (hold_set),
        .tag_read_data     (tag_read_data),
        .row_read_data     (row_read_data),
        .issue_tag_read    (),
        .issue_row_read    (),
        .issue_row_address (),
        .release_valid     (),
        .release_set       (),
        .drained           (),
        .perm_req          (perm_req),
        .perm_req_table    (perm_req_table),
        .grant             (grant),
        .bubble            (bubble),
        .leave_valid       (),
        .leave_row         (),
        .leave_words       (),
        .leave_data        (),
        .leave_table       (),
        .active            ()
    );

    // At most two requests, the one on perm_req included, are open
    assign environment = ({1'b0, owed} + {3'd0, perm_req}) <= 4'd2;

    // ========================================================================
    // Issue slots and permits
    // ========================================================================

    wire [1:0] rows_pending = row_issue.rows_pending;
    wire       tag_read_done = row_issue.tag_read_done;
    wire [7:0] slot_pending = row_issue.slot_pending;
    wire       tail = row_issue.tail;
    wire       fill = row_issue.fill;
    wire       head = row_issue.head;
    wire       leave_valid = row_issue.leave_valid;
    wire       leave_slot = row_issue.leave_slot;
    wire [1:0] slot_ready = row_issue.slot_ready;
    wire [1:0] slot_permit = row_issue.slot_permit;
    wire       grant_slot = row_issue.grant_slot;
    wire       row_read_done = row_issue.row_read_done;
    wire       row_read_slot = row_issue.row_read_slot;
    wire       row_read_last = row_issue.row_read_last;

    // Every pending row is at one stage of its permit: tag read, request,
    // owed, in the grant register, or held in its slot
    wire [1:0] loaded = rows_pending - {1'b0, tag_read_done};
    wire [1:0] occupied = (loaded == 2'd2) ? 2'b11 : (loaded == 2'd1) ? (2'b01 << head) : 2'b00;
    wire [1:0] permits = slot_permit & ~({1'b0, leave_valid} << leave_slot);
    wire [1:0] permit_count = {1'b0, permits[0]} + {1'b0, permits[1]};
    wire [3:0] permit_flow = {3'd0, tag_read_done} + {3'd0, perm_req} + {1'b0, owed} + {3'd0, grant} + {2'd0, permit_count};
    wire [1:0] slot_ok;

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : slot
            wire [3:0] pending = slot_pending[4*index +: 4];

            assign slot_ok[index] = (pending == 4'd0 || occupied[index])
                                 && (!slot_ready[index] || (occupied[index] || leave_valid && leave_slot == index) && pending == 4'd0);
        end
    endgenerate

    assign issue_ok[0] = (rows_pending <= 2'd2) && (!tag_read_done || rows_pending != 2'd0);
    assign issue_ok[1] = (tail == (head ^ (loaded == 2'd1)));
    assign issue_ok[2] = (slot_ok == 2'b11);
    assign issue_ok[3] = !row_read_done || occupied[row_read_slot] && !slot_ready[row_read_slot];
    assign issue_ok[4] = (!row_read_done || (row_read_slot == fill) == !row_read_last)
                      && (!row_read_done || !row_read_last || slot_pending[4*row_read_slot +: 4] == 4'd0)
                      && (row_read_done || row_read_slot == fill);
    assign issue_ok[5] = (leave_slot == (head ^ leave_valid));
    assign issue_ok[6] = (permit_flow == {2'd0, rows_pending});
    assign issue_ok[7] = (grant_slot == (head ^ permit_count[0]));
    assign issue_ok[8] = (permit_count != 2'd1 || permits[head]);

    assign invariant = (issue_ok == 9'h1ff) && environment;

endmodule
