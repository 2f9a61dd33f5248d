// ----------------------------------------------------------------------------
// tue_binning_slice.v: distribution register of one group slice
// ----------------------------------------------------------------------------

module tue_binning_slice #(
    parameter NUM_GROUPS = 6,
    parameter GROUP = 0
) (
    input  wire                          clk,
    input  wire                          rst,

    // Distribution bundle, from the hub side and on to the far side
    input  wire [2*NUM_GROUPS+179:0]     bundle_in,
    output wire [2*NUM_GROUPS+179:0]     bundle_out,

    // Credit returns, from the far side and on to the hub side
    input  wire [NUM_GROUPS-1:0]         return_in,
    output wire [NUM_GROUPS-1:0]         return_out,

    // Own bank group
    output wire [1:0]                    group_valid,
    output wire [255:0]                  group_item,
    input  wire                          credit_return
);

    localparam BUNDLE = 2 * NUM_GROUPS + 180;

    // ------------------------------------------------------------------------
    // Slice register
    // ------------------------------------------------------------------------

    reg              stage_valid;
    reg [BUNDLE-2:0] stage_data;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= bundle_in[BUNDLE-1];
        end
    end

    always @(posedge clk) begin
        stage_data <= bundle_in[BUNDLE-2:0];
    end

    assign bundle_out = {stage_valid, stage_data};

    // ------------------------------------------------------------------------
    // Items for the own group
    // ------------------------------------------------------------------------

    wire        marker;
    wire        mine0;
    wire        mine1;
    wire [88:0] record0;
    wire [88:0] record1;

    assign marker = stage_valid & stage_data[BUNDLE-2];
    assign mine0 = stage_valid & stage_data[178 + NUM_GROUPS + GROUP];
    assign mine1 = stage_valid & stage_data[178 + GROUP];
    assign record0 = stage_data[177:89];
    assign record1 = stage_data[88:0];

    // The marker rides on the last item of the cycle, or goes alone
    assign group_valid[0] = mine0 | mine1 | marker;
    assign group_valid[1] = mine0 & mine1;
    assign group_item[127:0] = {mine0 | mine1, marker & ~(mine0 & mine1), 37'd0, mine0 ? record0 : record1};
    assign group_item[255:128] = {1'b1, marker, 37'd0, record1};

    // ------------------------------------------------------------------------
    // Credit return register
    // ------------------------------------------------------------------------

    reg [NUM_GROUPS-1:0] return_register;

    always @(posedge clk) begin
        if (rst) begin
            return_register <= {NUM_GROUPS{1'b0}};
        end else begin
            return_register <= return_in | ({{(NUM_GROUPS-1){1'b0}}, credit_return} << GROUP);
        end
    end

    assign return_out = return_register;

endmodule
