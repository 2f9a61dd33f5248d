// ----------------------------------------------------------------------------
// four_state_tb.v: control outputs known after reset from unknown state
// ----------------------------------------------------------------------------

`timescale 1ps/10fs

module four_state_tb;

`include "design.vh"

    localparam real CORE_PERIOD  = 1176.5;
    localparam real REG_PERIOD   = 10000.0;
    localparam      RESET_CYCLES = 8;
    localparam      RUN_CYCLES   = 40;

    // ========================================================================
    // Pins
    // ========================================================================

    reg                    clk_core    = 1'b0;
    reg                    clk_reg     = 1'b0;
    reg                    rst_core_n  = 1'b0;
    reg                    rst_reg_n   = 1'b0;
    reg                    in_valid    = 1'b0;
    reg  [255:0]           in_data     = 256'd0;
    reg                    cpl_ready   = 1'b1;
    reg  [`GROUPS-1:0]     tm_bubble   = {`GROUPS{1'b0}};
    reg                    reg_req     = 1'b0;
    reg                    reg_write   = 1'b0;
    reg  [9:0]             reg_addr    = 10'd0;
    reg  [31:0]            reg_wdata   = 32'd0;
    reg                    scan_en     = 1'b0;
    reg                    test_mode   = 1'b0;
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

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

    // ========================================================================
    // Reset and run
    // ========================================================================

    localparam OUTPUTS = 2 + `GROUPS + 16 + 1;

    reg     released = 1'b0;
    reg     started_unknown = 1'b0;
    integer core_samples = 0;
    integer reg_samples = 0;
    integer unknown [0:OUTPUTS-1];
    integer first [0:OUTPUTS-1];
    reg     first_value [0:OUTPUTS-1];
    integer index;

    // Both resets are held for 8 clk_reg cycles (68 clk_core cycles), well
    // past both minimum lengths and the two synchronizer stages.
    initial begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            unknown[index] = 0;
        end

        // The outputs must start unknown, or the run proves nothing
        @(negedge clk_core);
        started_unknown = in_ready === 1'bx && cpl_valid === 1'bx && reg_ack === 1'bx;

        #(RESET_CYCLES * REG_PERIOD);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        released = 1'b1;
        #(RUN_CYCLES * REG_PERIOD);
        report;
        $finish;
    end

    // ========================================================================
    // Samples
    // ========================================================================

    // Control output bits in one list: in_ready, cpl_valid, tm_wr_valid,
    // scan_out, reg_ack
    task sample(input integer base, input [15:0] value, input integer width, input integer cycle);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    if (unknown[base + bit_index] == 0) begin
                        first[base + bit_index] = cycle;
                        first_value[base + bit_index] = value[bit_index];
                    end
                    unknown[base + bit_index] = unknown[base + bit_index] + 1;
                end
            end
        end
    endtask

    // Mid-cycle samples, away from every register update
    always @(negedge clk_core) begin
        if (released) begin
            sample(0, {15'd0, in_ready}, 1, core_samples);
            sample(1, {15'd0, cpl_valid}, 1, core_samples);
            sample(2, {{(16 - `GROUPS){1'b0}}, tm_wr_valid}, `GROUPS, core_samples);
            sample(2 + `GROUPS, scan_out, 16, core_samples);
            core_samples = core_samples + 1;
        end
    end

    always @(negedge clk_reg) begin
        if (released) begin
            sample(OUTPUTS - 1, {15'd0, reg_ack}, 1, reg_samples);
            reg_samples = reg_samples + 1;
        end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    task report;
        integer failed;
        begin
            failed = 0;
            if (!started_unknown) begin
                $display("FOUR-STATE FAIL: in_ready, cpl_valid and reg_ack were not all x before the first clock edge");
                failed = failed + 1;
            end
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                if (unknown[index] != 0) begin
                    failed = failed + 1;
                    if (index == 0) begin
                        $write("FOUR-STATE FAIL: in_ready");
                    end else if (index == 1) begin
                        $write("FOUR-STATE FAIL: cpl_valid");
                    end else if (index < 2 + `GROUPS) begin
                        $write("FOUR-STATE FAIL: tm_wr_valid[%0d]", index - 2);
                    end else if (index < OUTPUTS - 1) begin
                        $write("FOUR-STATE FAIL: scan_out[%0d]", index - 2 - `GROUPS);
                    end else begin
                        $write("FOUR-STATE FAIL: reg_ack");
                    end
                    $display(" is %b from %0s cycle %0d after reset, unknown in %0d of %0d samples",
                             first_value[index], index == OUTPUTS - 1 ? "clk_reg" : "clk_core", first[index],
                             unknown[index], index == OUTPUTS - 1 ? reg_samples : core_samples);
                end
            end
            if (failed == 0) begin
                $display("FOUR-STATE PASS: in_ready, cpl_valid, tm_wr_valid[%0d:0] and scan_out[15:0] known in %0d clk_core cycles, reg_ack in %0d clk_reg cycles after reset",
                         `GROUPS - 1, core_samples, reg_samples);
            end
        end
    endtask

endmodule
