// ----------------------------------------------------------------------------
// tue_binning.v: group lookup and distribution to bank groups
// ----------------------------------------------------------------------------

module tue_binning #(
    parameter NUM_GROUPS = 6
) (
    input  wire                    clk,
    input  wire                    rst,

    // Records from ingest
    input  wire                    in_valid,
    input  wire [1:0]              in_record_valid,
    input  wire [88:0]             in_record0,
    input  wire [88:0]             in_record1,
    input  wire                    in_marker,
    output wire                    in_ready,
    output wire [1:0]              in_drop,

    // Register bank
    input  wire [31:0]             table_enable,
    input  wire [32*12-1:0]        group_map,

    // Bank groups
    output wire [2*NUM_GROUPS-1:0]   group_valid,
    output wire [256*NUM_GROUPS-1:0] group_item,
    input  wire [NUM_GROUPS-1:0]     credit_return
);

    localparam WEST_GROUPS = NUM_GROUPS / 2;
    localparam CREDITS = 4;
    localparam BUNDLE = 2 + 2 * NUM_GROUPS + 2 * 89;
    localparam [3:0] GROUP_LIMIT = NUM_GROUPS[3:0];

    genvar g;

    // ------------------------------------------------------------------------
    // Group lookup
    // ------------------------------------------------------------------------

    wire [4:0]            table0;
    wire [4:0]            table1;
    wire [1:0]            bank0;
    wire [1:0]            bank1;
    wire [2:0]            group0;
    wire [2:0]            group1;
    wire                  drop0;
    wire                  drop1;
    wire [NUM_GROUPS-1:0] target0;
    wire [NUM_GROUPS-1:0] target1;

    assign table0 = in_record0[88:84];
    assign table1 = in_record1[88:84];
    assign bank0 = in_record0[67:66];
    assign bank1 = in_record1[67:66];
    assign group0 = group_map[12 * table0 + 3 * bank0 +: 3];
    assign group1 = group_map[12 * table1 + 3 * bank1 +: 3];

    assign drop0 = ~table_enable[table0] | ({1'b0, group0} >= GROUP_LIMIT);
    assign drop1 = ~table_enable[table1] | ({1'b0, group1} >= GROUP_LIMIT);
    assign in_drop = in_record_valid & {drop1, drop0};

    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : lookup
            assign target0[g] = in_record_valid[0] & ~drop0 & (group0 == g);
            assign target1[g] = in_record_valid[1] & ~drop1 & (group1 == g);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Hub register and credit check
    // ------------------------------------------------------------------------

    reg                   hub_valid;
    reg                   hub_marker;
    reg [NUM_GROUPS-1:0]  hub_target0;
    reg [NUM_GROUPS-1:0]  hub_target1;
    reg [88:0]            hub_record0;
    reg [88:0]            hub_record1;
    wire                  hub_go;
    wire [NUM_GROUPS-1:0] credit_ok;

    assign in_ready = ~hub_valid | hub_go;

    always @(posedge clk) begin
        if (rst) begin
            hub_valid <= 1'b0;
        end else if (in_ready) begin
            hub_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_ready) begin
            hub_marker <= in_marker;
            hub_target0 <= target0;
            hub_target1 <= target1;
            hub_record0 <= in_record0;
            hub_record1 <= in_record1;
        end
    end

    // Items per group: records, or a marker alone
    reg [2:0] credits [0:NUM_GROUPS-1];
    wire [NUM_GROUPS-1:0] returned;

    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : credit
            wire [1:0] items;

            assign items = {1'b0, hub_target0[g]} + {1'b0, hub_target1[g]} + {1'b0, hub_marker & ~hub_target0[g] & ~hub_target1[g]};
            assign credit_ok[g] = (credits[g] >= {1'b0, items});

            always @(posedge clk) begin
                if (rst) begin
                    credits[g] <= CREDITS;
                end else begin
                    credits[g] <= credits[g] - (hub_go ? {1'b0, items} : 3'd0) + {2'b00, returned[g]};
                end
            end
        end
    endgenerate

    assign hub_go = hub_valid & (&credit_ok);

    // ------------------------------------------------------------------------
    // Distribution chains
    // ------------------------------------------------------------------------

    // Each slice takes the bundle of its neighbour toward the hub, and the
    // two slices beside the hub take the hub register. A slice is a module
    // of its own so that the east and west copies are never merged.
    wire [BUNDLE-1:0]     hub_bundle;
    wire [BUNDLE-1:0]     slice_bundle [0:NUM_GROUPS-1];
    wire [NUM_GROUPS-1:0] slice_return [0:NUM_GROUPS-1];

    assign hub_bundle = {hub_go, hub_marker, hub_target0, hub_target1, hub_record0, hub_record1};

    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : slice
            wire [BUNDLE-1:0]     source;
            wire [NUM_GROUPS-1:0] outer_return;

            if (g == WEST_GROUPS - 1 || g == WEST_GROUPS) begin : next_to_hub
                assign source = hub_bundle;
            end else if (g < WEST_GROUPS) begin : west
                assign source = slice_bundle[g + 1];
            end else begin : east
                assign source = slice_bundle[g - 1];
            end

            if (g == 0 || g == NUM_GROUPS - 1) begin : outermost
                assign outer_return = {NUM_GROUPS{1'b0}};
            end else if (g < WEST_GROUPS) begin : west_return
                assign outer_return = slice_return[g - 1];
            end else begin : east_return
                assign outer_return = slice_return[g + 1];
            end

            tue_binning_slice #(
                .NUM_GROUPS(NUM_GROUPS),
                .GROUP(g)
            ) stage (
                .clk           (clk),
                .rst           (rst),
                .bundle_in     (source),
                .bundle_out    (slice_bundle[g]),
                .return_in     (outer_return),
                .return_out    (slice_return[g]),
                .group_valid   (group_valid[2*g +: 2]),
                .group_item    (group_item[256*g +: 256]),
                .credit_return (credit_return[g])
            );
        end
    endgenerate

    // Credit returns reach the hub from both sides
    generate
        if (WEST_GROUPS == 0) begin : east_only
            assign returned = slice_return[0];
        end else begin : both_sides
            assign returned = slice_return[WEST_GROUPS - 1] | slice_return[WEST_GROUPS];
        end
    endgenerate

endmodule
