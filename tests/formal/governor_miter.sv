// ----------------------------------------------------------------------------
// governor_miter.sv: governor against a copy with one queue change
// ----------------------------------------------------------------------------

module governor_miter #(
    parameter NUM_GROUPS = 5,
    parameter GROUP      = 2
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [NUM_GROUPS-1:0]   perm_req,
    input  wire [5*NUM_GROUPS-1:0] perm_req_table,
    input  wire [NUM_GROUPS-1:0]   perm_used,
    input  wire [5*NUM_GROUPS-1:0] perm_used_table,
    input  wire [32*16-1:0]        table_rate,
    input  wire [32*8-1:0]         table_depth,
    input  wire [15:0]             global_rate,
    input  wire [7:0]              global_depth,
    output wire [NUM_GROUPS-1:0]   original_grant,
    output wire [NUM_GROUPS-1:0]   changed_grant,
    output wire                    same,
    output wire                    environment,
    output wire [2:0]              queue_ok,
    output wire [3*NUM_GROUPS-1:0] entry_ok
);

    tue_governor #(
        .NUM_GROUPS (NUM_GROUPS)
    ) original (
        .clk             (clk),
        .rst             (rst),
        .perm_req        (perm_req),
        .perm_req_table  (perm_req_table),
        .perm_grant      (original_grant),
        .perm_used       (perm_used),
        .perm_used_table (perm_used_table),
        .table_rate      (table_rate),
        .table_depth     (table_depth),
        .global_rate     (global_rate),
        .global_depth    (global_depth)
    );

    tue_governor_changed #(
        .NUM_GROUPS (NUM_GROUPS)
    ) changed (
        .clk             (clk),
        .rst             (rst),
        .perm_req        (perm_req),
        .perm_req_table  (perm_req_table),
        .perm_grant      (changed_grant),
        .perm_used       (perm_used),
        .perm_used_table (perm_used_table),
        .table_rate      (table_rate),
        .table_depth     (table_depth),
        .global_rate     (global_rate),
        .global_depth    (global_depth)
    );

    assign same = (original_grant == changed_grant);

    // ========================================================================
    // Environment of the changed group
    // ========================================================================

    // Requests owed to the group, as in governor_harness.sv. The bank group
    // keeps at most two requests open, the one on perm_req included, which
    // row_issue_harness.sv proves.
    reg  [2:0] owed;
    wire [1:0] count = original.queue[GROUP].count;
    wire [2:0] held = {1'b0, count} + {2'd0, original.grant_register[GROUP]};

    always @(posedge clk) begin
        if (rst) begin
            owed <= 3'd0;
        end else begin
            owed <= owed + {2'd0, perm_req[GROUP]} - {2'd0, original_grant[GROUP]};
        end
    end

    assign environment = ({1'b0, owed} + {3'd0, perm_req[GROUP]}) <= 4'd2;

    // ========================================================================
    // Queue invariant
    // ========================================================================

    // Queue entries and the grant table are read only under a count or a
    // grant, so the copies may disagree on them at any other time. Nothing
    // else differs, which the script states flop by flop.
    assign queue_ok[0] = (owed == held);
    assign queue_ok[1] = (owed <= 3'd2);
    assign queue_ok[2] = (entry_ok == {3*NUM_GROUPS{1'b1}});

    genvar g;
    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : entries
            wire [1:0] level = original.queue[g].count;
            wire       granted = original.grant_register[g];

            assign entry_ok[3*g]     = (level == 2'd0) || (original.queue[g].entry0 == changed.queue[g].entry0);
            assign entry_ok[3*g + 1] = !level[1] || (original.queue[g].entry1 == changed.queue[g].entry1);
            assign entry_ok[3*g + 2] = !granted || (original.grant_table[5*g +: 5] == changed.grant_table[5*g +: 5]);
        end
    endgenerate

endmodule
