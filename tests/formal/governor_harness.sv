// ----------------------------------------------------------------------------
// governor_harness.sv: governor with owed-request observers
// ----------------------------------------------------------------------------

module governor_harness #(
    parameter NUM_GROUPS = 5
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
    output wire [NUM_GROUPS-1:0]   perm_grant,
    output wire [NUM_GROUPS-1:0]   grant_ok,
    output wire [NUM_GROUPS-1:0]   queue_ok,
    output wire                    invariant
);

    tue_governor #(
        .NUM_GROUPS (NUM_GROUPS)
    ) governor (
        .clk             (clk),
        .rst             (rst),
        .perm_req        (perm_req),
        .perm_req_table  (perm_req_table),
        .perm_grant      (perm_grant),
        .perm_used       (perm_used),
        .perm_used_table (perm_used_table),
        .table_rate      (table_rate),
        .table_depth     (table_depth),
        .global_rate     (global_rate),
        .global_depth    (global_depth)
    );

    // ========================================================================
    // Owed requests
    // ========================================================================

    // A request is owed from the cycle after perm_req until the cycle in
    // which perm_grant answers it. The count stops at 7, which can only
    // understate the requests owed, so the grant check holds for any number
    // of requests.
    genvar g;
    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : group
            reg  [2:0] owed;
            wire [1:0] count = governor.queue[g].count;
            wire [2:0] held = {1'b0, count} + {2'd0, governor.grant_register[g]};

            always @(posedge clk) begin
                if (rst) begin
                    owed <= 3'd0;
                end else if (perm_req[g] && !perm_grant[g] && owed != 3'd7) begin
                    owed <= owed + 3'd1;
                end else if (!perm_req[g] && perm_grant[g] && owed != 3'd0) begin
                    owed <= owed - 3'd1;
                end
            end

            assign grant_ok[g] = !perm_grant[g] || (owed != 3'd0);
            assign queue_ok[g] = (owed >= held);
        end
    endgenerate

    assign invariant = (grant_ok == {NUM_GROUPS{1'b1}}) && (queue_ok == {NUM_GROUPS{1'b1}});

endmodule
