// ----------------------------------------------------------------------------
// tue_reg_port.v: register port handshake on clk_reg
// ----------------------------------------------------------------------------

module tue_reg_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_reset_n,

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

    reg        request_output;
    reg        ack_output;
    reg [31:0] read_output;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        request_input;
    reg        request_stable;
    reg        write_input;
    reg [9:0]  address_input;
    reg [31:0] data_input;
    wire       port_idle;

    // A request goes on only after two edges have seen it. A request raised
    // after rst_reg_n falls is first seen at or after the edge at which the
    // reset synchronizer sees the pin low, so the synchronized reset holds it
    // back before it can reach the core.
    always @(posedge clk) begin
        if (rst) begin
            request_input <= 1'b0;
            request_stable <= 1'b0;
        end else begin
            request_input <= reg_req;
            request_stable <= request_input & reg_req;
        end
    end

    assign port_idle = !request_input && !request_output && !ack_output;

    // The fields are taken at the edge that first sees the request and are
    // held until the next one, since a host in reset may change its pins
    // while reg_req is still high.
    always @(posedge clk) begin
        if (reg_req && port_idle) begin
            write_input <= reg_write;
            address_input <= reg_addr;
            data_input <= reg_wdata;
        end
    end

    assign request_write = write_input;
    assign request_address = address_input;
    assign request_data = data_input;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // A core reset clears the acknowledge synchronizer from its pin, so an
    // acknowledge that the reset undoes rises no later than the first clk_reg
    // edge after the fall. The request stays high, and the core performs it
    // again once it is out of reset.
    wire acknowledge_seen;

    tue_sync_clear acknowledge_sync (
        .clk      (clk),
        .clear_n  (core_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // The core request drops as soon as the core answers, and reg_ack stays
    // high until both the host request and the core acknowledge are low
    always @(posedge clk) begin
        if (rst) begin
            request_output <= 1'b0;
            ack_output <= 1'b0;
            read_output <= 32'd0;
        end else if (!request_output && !ack_output) begin
            request_output <= request_stable & ~acknowledge_seen;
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
