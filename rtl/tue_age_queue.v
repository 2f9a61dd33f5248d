// ----------------------------------------------------------------------------
// tue_age_queue.v: flop FIFO of open set numbers
// ----------------------------------------------------------------------------

module tue_age_queue #(
    parameter WIDTH         = 6,
    parameter DEPTH         = 64,
    parameter POINTER_WIDTH = 6
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_value,
    input  wire             pop,
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_value
);

    localparam integer LAST = DEPTH - 2;

    reg  [WIDTH-1:0]         entry [0:DEPTH-2];
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [POINTER_WIDTH-1:0] stored;
    wire                     stored_empty;
    wire                     refill;
    wire                     bypass;
    wire                     store;
    wire                     fetch;

    // The head sits in its own register, so the issue sees the oldest set
    // without the 63-way read multiplexer in its path.
    assign stored_empty = (stored == {POINTER_WIDTH{1'b0}});
    assign refill = !head_valid | pop;
    assign fetch = refill & !stored_empty;
    assign bypass = push & refill & stored_empty;
    assign store = push & !bypass;

    // storage
    always @(posedge clk) begin
        if (store) begin
            entry[write_pointer] <= push_value;
        end
    end

    // head register
    always @(posedge clk) begin
        if (fetch) begin
            head_value <= entry[read_pointer];
        end else if (bypass) begin
            head_value <= push_value;
        end
    end

    // pointers and counts
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            stored <= {POINTER_WIDTH{1'b0}};
            head_valid <= 1'b0;
        end else begin
            if (store) begin
                write_pointer <= (write_pointer == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (fetch) begin
                read_pointer <= (read_pointer == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
            case ({store, fetch})
                2'b10:   stored <= stored + 1'b1;
                2'b01:   stored <= stored - 1'b1;
                default: stored <= stored;
            endcase
            head_valid <= !refill | fetch | bypass;
        end
    end

endmodule
