// ----------------------------------------------------------------------------
// tue_reset_sync.v: reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module tue_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire reset
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= reset_n;
        second_stage <= first_stage;
    end

    // Scan test drives the reset straight from the pin
    assign reset = test_mode ? ~reset_n : ~second_stage;

endmodule
