// ----------------------------------------------------------------------------
// tue_clock_gate.v: integrated clock-gate cell wrapper
// ----------------------------------------------------------------------------

module tue_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    ICGx2_ASAP7_75t_L gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clock)
    );

endmodule
