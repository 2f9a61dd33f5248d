// ----------------------------------------------------------------------------
// scan_shift_tb.v: shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_tb;

`include "design.vh"

    localparam PERIOD = 10000;

    integer chain_length [0:15];

`include "chains.vh"

    localparam LOAD   = `LONGEST_CHAIN + 64;
    localparam SHIFTS = LOAD + `LONGEST_CHAIN;

    // ========================================================================
    // Pins
    // ========================================================================

    // Both resets stay high through the shift, because rst_core_n drives the
    // asynchronous clear of a scan register in the clk_reg domain.
    reg                    clk_core    = 1'b0;
    reg                    clk_reg     = 1'b0;
    reg                    rst_core_n  = 1'b1;
    reg                    rst_reg_n   = 1'b1;
    reg                    in_valid    = 1'b0;
    reg  [255:0]           in_data     = 256'd0;
    reg                    cpl_ready   = 1'b0;
    reg  [`GROUPS-1:0]     tm_bubble   = {`GROUPS{1'b0}};
    reg                    reg_req     = 1'b0;
    reg                    reg_write   = 1'b0;
    reg  [9:0]             reg_addr    = 10'd0;
    reg  [31:0]            reg_wdata   = 32'd0;
    reg                    scan_en     = 1'b1;
    reg                    test_mode   = 1'b1;
    reg  [15:0]            scan_in     = 16'd0;

    wire                   in_ready;
    wire                   cpl_valid;
    wire [63:0]            cpl_data;
    wire [`GROUPS-1:0]     tm_wr_valid;
    wire [18*`GROUPS-1:0]  tm_wr_row;
    wire [32*`GROUPS-1:0]  tm_wr_be;
    wire [256*`GROUPS-1:0] tm_wr_data;
    wire                   reg_ack;
    wire [31:0]            reg_rdata;
    wire [15:0]            scan_out;

    levuka_tue dut (
`include "ports.vh"
    );

    // Both clocks at the 100 MHz shift rate, in phase
    always #(PERIOD / 2) clk_core = ~clk_core;
    always #(PERIOD / 2) clk_reg = ~clk_reg;

    // ========================================================================
    // Shift
    // ========================================================================

    reg [15:0] pattern  [0:SHIFTS-1];
    reg [15:0] observed [0:SHIFTS-1];
    reg [63:0] random_state;
    integer    shift;

    // The pins change and are sampled in the middle of the low phase. Before
    // sample k exactly k rising edges have passed, so a chain of length L
    // shows scan_in of shift k - L, inverted when L is odd.
    initial begin
        random_state = 64'h9E37_79B9_7F4A_7C15;
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            pattern[shift] = random_state[47:32];
        end

        #(PERIOD / 4);
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            observed[shift] = scan_out;
            scan_in = pattern[shift];
            #PERIOD;
        end
        check;
        $finish;
    end

    // ========================================================================
    // Comparison
    // ========================================================================

    function expected_bit(input integer chain, input integer at, input integer length, input integer inverted);
        reg [15:0] word;
        begin
            word = pattern[at - length];
            expected_bit = word[chain] ^ inverted[0];
        end
    endfunction

    function observed_bit(input integer chain, input integer at);
        reg [15:0] word;
        begin
            word = observed[at];
            observed_bit = word[chain];
        end
    endfunction

    // Shortest length and polarity that explain every sample, or 0
    function integer fitted_length(input integer chain);
        integer length;
        integer inverted;
        integer at;
        integer agrees;
        begin
            fitted_length = 0;
            for (length = 1; length < SHIFTS && fitted_length == 0; length = length + 1) begin
                for (inverted = 0; inverted < 2 && fitted_length == 0; inverted = inverted + 1) begin
                    agrees = 1;
                    for (at = length; at < SHIFTS && agrees; at = at + 1) begin
                        if (observed_bit(chain, at) !== expected_bit(chain, at, length, inverted)) begin
                            agrees = 0;
                        end
                    end
                    if (agrees) begin
                        fitted_length = inverted ? -length : length;
                    end
                end
            end
        end
    endfunction

    task check;
        integer chain;
        integer length;
        integer at;
        integer wrong;
        integer unknown;
        integer first;
        integer fit;
        integer compared;
        integer failed;
        integer registers;
        reg     got;
        reg     want;
        begin
            compared = 0;
            failed = 0;
            registers = 0;
            for (chain = 0; chain < 16; chain = chain + 1) begin
                length = chain_length[chain];
                registers = registers + length;
                wrong = 0;
                unknown = 0;
                first = -1;
                for (at = length; at < SHIFTS; at = at + 1) begin
                    got = observed_bit(chain, at);
                    want = expected_bit(chain, at, length, length % 2);
                    compared = compared + 1;
                    if (got !== want) begin
                        if (got === 1'bx || got === 1'bz) begin
                            unknown = unknown + 1;
                        end else begin
                            wrong = wrong + 1;
                        end
                        if (first < 0) begin
                            first = at;
                            $display("SCAN SHIFT FAIL: chain %0d, shift %0d: scan_out[%0d] is %b, expected %b",
                                     chain, at, chain, got, want);
                        end
                    end
                end
                if (first >= 0) begin
                    failed = failed + 1;
                    fit = fitted_length(chain);
                    $display("SCAN SHIFT FAIL: chain %0d: %0d wrong and %0d unknown of %0d bits",
                             chain, wrong, unknown, SHIFTS - length);
                    if (fit == 0) begin
                        $display("SCAN SHIFT FAIL: chain %0d does not shift as any chain, the listing has %0d registers",
                                 chain, length);
                    end else if ((fit < 0 ? -fit : fit) != length) begin
                        $display("SCAN SHIFT FAIL: chain %0d shifts as %0d registers, the listing has %0d",
                                 chain, fit < 0 ? -fit : fit, length);
                    end else begin
                        $display("SCAN SHIFT FAIL: chain %0d has %0d registers, as listed, but the wrong polarity",
                                 chain, length);
                    end
                end else begin
                    $display("SCAN SHIFT chain %0d: %0d registers, %0d bits as expected", chain, length, SHIFTS - length);
                end
            end
            if (failed == 0 && `OFF_CHAINS == 0) begin
                $display("SCAN SHIFT PASS: 16 chains, %0d registers, %0d bits compared over %0d shifts",
                         registers, compared, SHIFTS);
            end else if (failed == 0) begin
                $display("SCAN SHIFT FAIL: 16 chains shift as listed, but flops off every chain: %0d", `OFF_CHAINS);
            end else begin
                $display("SCAN SHIFT FAIL: %0d of 16 chains", failed);
            end
        end
    endtask

endmodule
