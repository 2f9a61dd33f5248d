// ----------------------------------------------------------------------------
// levuka_tue.v: batched table-update DMA engine, top level
// ----------------------------------------------------------------------------

module levuka_tue #(
    parameter NUM_GROUPS = 5
) (
    input  wire                      clk_core,
    input  wire                      clk_reg,
    input  wire                      rst_core_n,
    input  wire                      rst_reg_n,

    // Ingest stream
    input  wire                      in_valid,
    output wire                      in_ready,
    input  wire [255:0]              in_data,

    // Completion stream
    output wire                      cpl_valid,
    input  wire                      cpl_ready,
    output wire [63:0]               cpl_data,

    // Table memory ports
    input  wire [NUM_GROUPS-1:0]     tm_bubble,
    output wire [NUM_GROUPS-1:0]     tm_wr_valid,
    output wire [18*NUM_GROUPS-1:0]  tm_wr_row,
    output wire [32*NUM_GROUPS-1:0]  tm_wr_be,
    output wire [256*NUM_GROUPS-1:0] tm_wr_data,

    // Register port
    input  wire                      reg_req,
    input  wire                      reg_write,
    input  wire [9:0]                reg_addr,
    input  wire [31:0]               reg_wdata,
    output wire                      reg_ack,
    output wire [31:0]               reg_rdata,

    // Test
    input  wire                      scan_en,
    input  wire                      test_mode,
    input  wire [15:0]               scan_in,
    output wire [15:0]               scan_out
);

    genvar g;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire rst_core;
    wire rst_reg;
    wire test_enable;

    tue_reset_sync core_reset (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .test_mode (test_mode),
        .reset     (rst_core)
    );

    tue_reset_sync reg_reset (
        .clk       (clk_reg),
        .reset_n   (rst_reg_n),
        .test_mode (test_mode),
        .reset     (rst_reg)
    );

    assign test_enable = scan_en | test_mode;

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    wire        request;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [31:0] read_data;

    wire [31:0]      table_enable;
    wire [32*12-1:0] group_map;
    wire [32*16-1:0] table_rate;
    wire [32*8-1:0]  table_depth;
    wire [15:0]      global_rate;
    wire [7:0]       global_depth;
    wire             sequence_write;
    wire [31:0]      sequence_value;
    wire [31:0]      sequence_next;
    wire [2:0]       batches_in_flight;
    wire             fifo_empty;
    wire [31:0]      batches_done;

    tue_reg_port reg_port (
        .clk             (clk_reg),
        .rst             (rst_reg),
        .core_reset_n    (rst_core_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data)
    );

    tue_reg_bank #(
        .NUM_GROUPS(NUM_GROUPS)
    ) reg_bank (
        .clk               (clk_core),
        .rst               (rst_core),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .acknowledge       (acknowledge),
        .read_data         (read_data),
        .table_enable      (table_enable),
        .group_map         (group_map),
        .table_rate        (table_rate),
        .table_depth       (table_depth),
        .global_rate       (global_rate),
        .global_depth      (global_depth),
        .sequence_write    (sequence_write),
        .sequence_value    (sequence_value),
        .sequence_next     (sequence_next),
        .batches_in_flight (batches_in_flight),
        .fifo_empty        (fifo_empty),
        .batches_done      (batches_done)
    );

    // ------------------------------------------------------------------------
    // Ingest and binning
    // ------------------------------------------------------------------------

    wire        record_stage_valid;
    wire [1:0]  record_valid;
    wire [88:0] record0;
    wire [88:0] record1;
    wire        record_marker;
    wire        record_ready;
    wire [1:0]  record_drop;

    wire        close_valid;
    wire [31:0] close_sequence;
    wire [19:0] close_count;
    wire        close_break;
    wire        close_disabled;
    wire        retire;

    tue_ingest ingest (
        .clk               (clk_core),
        .rst               (rst_core),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .out_valid         (record_stage_valid),
        .out_record_valid  (record_valid),
        .out_record0       (record0),
        .out_record1       (record1),
        .out_marker        (record_marker),
        .out_ready         (record_ready),
        .out_drop          (record_drop),
        .sequence_write    (sequence_write),
        .sequence_value    (sequence_value),
        .sequence_next     (sequence_next),
        .batches_in_flight (batches_in_flight),
        .fifo_empty        (fifo_empty),
        .close_valid       (close_valid),
        .close_sequence    (close_sequence),
        .close_count       (close_count),
        .close_break       (close_break),
        .close_disabled    (close_disabled),
        .retire            (retire)
    );

    wire [2*NUM_GROUPS-1:0]   group_valid;
    wire [256*NUM_GROUPS-1:0] group_item;
    wire [NUM_GROUPS-1:0]     credit_return;

    tue_binning #(
        .NUM_GROUPS(NUM_GROUPS)
    ) binning (
        .clk             (clk_core),
        .rst             (rst_core),
        .in_valid        (record_stage_valid),
        .in_record_valid (record_valid),
        .in_record0      (record0),
        .in_record1      (record1),
        .in_marker       (record_marker),
        .in_ready        (record_ready),
        .in_drop         (record_drop),
        .table_enable    (table_enable),
        .group_map       (group_map),
        .group_valid     (group_valid),
        .group_item      (group_item),
        .credit_return   (credit_return)
    );

    // ------------------------------------------------------------------------
    // Governor and completion
    // ------------------------------------------------------------------------

    wire [NUM_GROUPS-1:0]   perm_req;
    wire [5*NUM_GROUPS-1:0] perm_req_table;
    wire [NUM_GROUPS-1:0]   perm_grant;
    wire [NUM_GROUPS-1:0]   perm_used;
    wire [5*NUM_GROUPS-1:0] perm_used_table;
    wire [NUM_GROUPS-1:0]   batch_done;

    tue_governor #(
        .NUM_GROUPS(NUM_GROUPS)
    ) governor (
        .clk             (clk_core),
        .rst             (rst_core),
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

    tue_completion #(
        .NUM_GROUPS(NUM_GROUPS)
    ) completion (
        .clk            (clk_core),
        .rst            (rst_core),
        .batch_done     (batch_done),
        .close_valid    (close_valid),
        .close_sequence (close_sequence),
        .close_count    (close_count),
        .close_break    (close_break),
        .close_disabled (close_disabled),
        .retire         (retire),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .batches_done   (batches_done)
    );

    // ------------------------------------------------------------------------
    // Bank groups, west to east
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : group
            tue_bank_group #(
                .GROUP(g)
            ) bank_group (
                .clk             (clk_core),
                .rst             (rst_core),
                .test_enable     (test_enable),
                .in_valid        (group_valid[2*g +: 2]),
                .in_item         (group_item[256*g +: 256]),
                .credit_return   (credit_return[g]),
                .perm_req        (perm_req[g]),
                .perm_req_table  (perm_req_table[5*g +: 5]),
                .perm_grant      (perm_grant[g]),
                .perm_used       (perm_used[g]),
                .perm_used_table (perm_used_table[5*g +: 5]),
                .batch_done      (batch_done[g]),
                .tm_bubble       (tm_bubble[g]),
                .tm_wr_valid     (tm_wr_valid[g]),
                .tm_wr_row       (tm_wr_row[18*g +: 18]),
                .tm_wr_be        (tm_wr_be[32*g +: 32]),
                .tm_wr_data      (tm_wr_data[256*g +: 256])
            );
        end
    endgenerate

endmodule
