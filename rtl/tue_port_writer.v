// ----------------------------------------------------------------------------
// tue_port_writer.v: table-memory write port registers
// ----------------------------------------------------------------------------

module tue_port_writer (
    input  wire         clk,
    input  wire         rst,
    input  wire         leave_valid,
    input  wire [17:0]  leave_row,
    input  wire [3:0]   leave_words,
    input  wire [255:0] leave_data,
    input  wire [4:0]   leave_table,
    output reg          write_valid,
    output reg  [17:0]  write_row,
    output reg  [31:0]  write_enables,
    output reg  [255:0] write_data,
    output reg  [4:0]   used_table,
    output wire         active
);

    wire       send;
    wire [3:0] send_words;

    // Every field is zero while no row is written, and unread words are zeroed
    // here rather than cleared in the staged row.
    assign send = leave_valid & !rst;
    assign send_words = leave_words & {4{send}};

    always @(posedge clk) begin
        write_valid <= send;
        write_row <= send ? leave_row : 18'd0;
        used_table <= send ? leave_table : 5'd0;
    end

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : word_port
            always @(posedge clk) begin
                write_enables[8*word +: 8] <= {8{send_words[word]}};
                write_data[64*word +: 64] <= send_words[word] ? leave_data[64*word +: 64] : 64'd0;
            end
        end
    endgenerate

    assign active = write_valid;

endmodule
