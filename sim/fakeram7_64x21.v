// ----------------------------------------------------------------------------
// fakeram7_64x21.v: overwrite simulation model of the 64x21 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x21 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 21;
    parameter WORD_DEPTH = 64;
    parameter ADDR_WIDTH = 6;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] memory [0:WORD_DEPTH-1];

    // A write replaces the word, unlike the kit model, which ORs it into the old one.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
