// ----------------------------------------------------------------------------
// tue_reg_port.v: register port handshake on clk_reg
// ----------------------------------------------------------------------------

module tue_reg_port (
    input  wire        clk,
    input  wire        rst,

    // Register port pins
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // Crossing to the register bank
    output wire        request,
    output wire        request_write,
    output wire [9:0]  request_address,
    output wire [31:0] request_data,
    input  wire        acknowledge,
    input  wire [31:0] read_data
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        request_input;
    reg        write_input;
    reg [9:0]  address_input;
    reg [31:0] data_input;

    always @(posedge clk) begin
        if (rst) begin
            request_input <= 1'b0;
        end else begin
            request_input <= reg_req;
        end
    end

    // Held stable by the host while the request is high
    always @(posedge clk) begin
        write_input <= reg_write;
        address_input <= reg_addr;
        data_input <= reg_wdata;
    end

    assign request_write = write_input;
    assign request_address = address_input;
    assign request_data = data_input;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire acknowledge_seen;

    tue_sync_2ff #(
        .WIDTH(1)
    ) acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    reg        request_output;
    reg        ack_output;
    reg [31:0] read_output;

    // The core request drops as soon as the core answers, and reg_ack stays
    // high until both the host request and the core acknowledge are low
    always @(posedge clk) begin
        if (rst) begin
            request_output <= 1'b0;
            ack_output <= 1'b0;
            read_output <= 32'd0;
        end else if (!request_output && !ack_output) begin
            request_output <= request_input & ~acknowledge_seen;
        end else if (request_output) begin
            if (acknowledge_seen) begin
                request_output <= 1'b0;
                ack_output <= 1'b1;
                read_output <= read_data;
            end
        end else if (!request_input && !acknowledge_seen) begin
            ack_output <= 1'b0;
            read_output <= 32'd0;
        end
    end

    assign request = request_output;
    assign reg_ack = ack_output;
    assign reg_rdata = read_output;

endmodule
