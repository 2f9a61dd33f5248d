// ----------------------------------------------------------------------------
// tue_sync_clear.v: two-flop synchronizer cleared by a reset pin
// ----------------------------------------------------------------------------

module tue_sync_clear (
    input  wire clk,
    input  wire clear_n,
    input  wire data_in,
    output wire data_out
);

    // The pin clears the first stage at once, so that a level that the other
    // domain's reset withdraws has left the second stage one edge later. The
    // clear is released while the other domain is still in reset and its
    // level is low, so the release cannot make the stage metastable. The
    // flow maps no flip-flop with an asynchronous clear, so the kit's cell
    // stands here. It has no scan form either, so the flow puts a scan
    // multiplexer in front of its D and stitches it like the other flops.
    wire first_stage_n;
    reg  second_stage;

    DFFASRHQNx1_ASAP7_75t_L first_stage (
        .CLK    (clk),
        .D      (data_in),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (first_stage_n)
    );

    always @(posedge clk) begin
        second_stage <= ~first_stage_n;
    end

    assign data_out = second_stage;

endmodule
