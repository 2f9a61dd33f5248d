// ----------------------------------------------------------------------------
// tue_governor.v: permit governor with token buckets
// ----------------------------------------------------------------------------

module tue_governor #(
    parameter NUM_GROUPS = 6
) (
    input  wire                    clk,
    input  wire                    rst,

    // Bank groups
    input  wire [NUM_GROUPS-1:0]   perm_req,
    input  wire [5*NUM_GROUPS-1:0] perm_req_table,
    output wire [NUM_GROUPS-1:0]   perm_grant,
    input  wire [NUM_GROUPS-1:0]   perm_used,
    input  wire [5*NUM_GROUPS-1:0] perm_used_table,

    // Register bank
    input  wire [32*16-1:0]        table_rate,
    input  wire [32*8-1:0]         table_depth,
    input  wire [15:0]             global_rate,
    input  wire [7:0]              global_depth
);

    // Bits needed to hold a value
    function integer width_of;
        input integer value;
        integer remaining;
        begin
            width_of = 1;
            remaining = value >> 1;
            while (remaining > 0) begin
                width_of = width_of + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    // Search order after reset, lowest group first
    function [NUM_GROUPS*NUM_GROUPS-1:0] reset_order;
        input integer groups;
        integer row;
        integer column;
        begin
            reset_order = {(NUM_GROUPS*NUM_GROUPS){1'b0}};
            for (row = 0; row < groups; row = row + 1) begin
                for (column = 0; column < row; column = column + 1) begin
                    reset_order[NUM_GROUPS*row + column] = 1'b1;
                end
            end
        end
    endfunction

    localparam BUCKETS = 33;
    localparam GLOBAL = 32;
    localparam GRANT_WIDTH = width_of(NUM_GROUPS);
    localparam AVAILABLE_WIDTH = width_of(2 * NUM_GROUPS);
    localparam OUTSTANDING_WIDTH = width_of(4 * NUM_GROUPS);
    localparam [31:0] AVAILABLE_LIMIT_VALUE = 2 * NUM_GROUPS;
    localparam [AVAILABLE_WIDTH-1:0] AVAILABLE_LIMIT = AVAILABLE_LIMIT_VALUE[AVAILABLE_WIDTH-1:0];
    localparam [NUM_GROUPS*NUM_GROUPS-1:0] RESET_AHEAD = reset_order(NUM_GROUPS);

    genvar g;
    genvar b;
    genvar t;
    integer i;
    integer j;
    integer m;

    // ------------------------------------------------------------------------
    // Request queues
    // ------------------------------------------------------------------------

    // Two entries per group, since a group holds at most two permits. The
    // request pins load the entries directly, so the entries are the input
    // register stage, and entry 0 is always the head.
    wire [NUM_GROUPS-1:0]   grant;
    wire [NUM_GROUPS-1:0]   head_valid;
    wire [5*NUM_GROUPS-1:0] head_table;

    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : queue
            reg  [4:0] entry0;
            reg  [4:0] entry1;
            reg  [1:0] count;
            wire [4:0] request_table;
            wire       push;
            wire       pop;

            assign request_table = perm_req_table[5*g +: 5];
            assign push = perm_req[g];
            assign pop = grant[g];

            always @(posedge clk) begin
                if (count == 2'd2 && pop) begin
                    entry0 <= entry1;
                end else if (push && (count == 2'd0 || pop)) begin
                    entry0 <= request_table;
                end
                if (push && (count == 2'd2 || (count == 2'd1 && !pop))) begin
                    entry1 <= request_table;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    count <= 2'd0;
                end else begin
                    count <= count + {1'b0, push} - {1'b0, pop};
                end
            end

            assign head_valid[g] = (count != 2'd0);
            assign head_table[5*g +: 5] = entry0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    reg  [NUM_GROUPS-1:0]            first_group;
    reg  [NUM_GROUPS*NUM_GROUPS-1:0] ahead;
    reg  [NUM_GROUPS-1:0]            grant_register;
    reg  [5*NUM_GROUPS-1:0]          grant_table;
    reg  [AVAILABLE_WIDTH-1:0]       available [0:BUCKETS-1];
    wire [NUM_GROUPS-1:0]            blocked;
    wire [NUM_GROUPS-1:0]            candidate;
    reg  [GRANT_WIDTH-1:0]           recent;
    wire [AVAILABLE_WIDTH-1:0]       global_budget;

    // A table granted in the previous cycle waits one cycle, because the
    // buckets see that grant only in the next cycle
    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : block
            reg hit;

            always @(*) begin
                hit = 1'b0;
                for (j = 0; j < NUM_GROUPS; j = j + 1) begin
                    if (grant_register[j] && grant_table[5*j +: 5] == head_table[5*g +: 5]) begin
                        hit = 1'b1;
                    end
                end
            end

            assign blocked[g] = hit;
        end
    endgenerate

    // The global bucket is lowered by every grant of the previous cycle
    always @(*) begin
        recent = {GRANT_WIDTH{1'b0}};
        for (j = 0; j < NUM_GROUPS; j = j + 1) begin
            recent = recent + {{(GRANT_WIDTH-1){1'b0}}, grant_register[j]};
        end
    end

    assign global_budget = (available[GLOBAL] > {{(AVAILABLE_WIDTH-GRANT_WIDTH){1'b0}}, recent}) ? available[GLOBAL] - {{(AVAILABLE_WIDTH-GRANT_WIDTH){1'b0}}, recent} : {AVAILABLE_WIDTH{1'b0}};

    // A head counts against the global bucket only while its table can be
    // granted, so a stopped table never holds back the other tables
    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : candidates
            assign candidate[g] = head_valid[g] & ~blocked[g] & (available[{1'b0, head_table[5*g +: 5]}] != {AVAILABLE_WIDTH{1'b0}});
        end
    endgenerate

    // A head is granted only if fewer heads ahead of it claim the same tokens
    // than the bucket holds, so no bucket grants more than its whole tokens
    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : arbiter
            reg  [AVAILABLE_WIDTH-1:0] table_claims;
            reg  [AVAILABLE_WIDTH-1:0] global_claims;
            wire [4:0]             own_table;

            assign own_table = head_table[5*g +: 5];

            always @(*) begin
                table_claims = {AVAILABLE_WIDTH{1'b0}};
                global_claims = {AVAILABLE_WIDTH{1'b0}};
                for (j = 0; j < NUM_GROUPS; j = j + 1) begin
                    if (head_valid[j] && ahead[NUM_GROUPS*g + j] && head_table[5*j +: 5] == own_table) begin
                        table_claims = table_claims + 1'b1;
                    end
                    if (candidate[j] && ahead[NUM_GROUPS*g + j]) begin
                        global_claims = global_claims + 1'b1;
                    end
                end
            end

            assign grant[g] = head_valid[g] & ~blocked[g] & (available[{1'b0, own_table}] > table_claims) & (global_budget > global_claims);
        end
    endgenerate

    // Grant port register
    always @(posedge clk) begin
        if (rst) begin
            grant_register <= {NUM_GROUPS{1'b0}};
        end else begin
            grant_register <= grant;
        end
    end

    always @(posedge clk) begin
        grant_table <= head_table;
    end

    assign perm_grant = grant_register;

    // The search starts after the last group granted. It is taken from the
    // grant register, so the new order applies one cycle after the grant.
    reg [NUM_GROUPS-1:0]            last_granted;
    reg [NUM_GROUPS-1:0]            first_next;
    reg [NUM_GROUPS*NUM_GROUPS-1:0] ahead_next;

    always @(*) begin
        for (i = 0; i < NUM_GROUPS; i = i + 1) begin
            last_granted[i] = grant_register[i];
            for (j = 0; j < NUM_GROUPS; j = j + 1) begin
                if (grant_register[j] && ahead[NUM_GROUPS*j + i]) begin
                    last_granted[i] = 1'b0;
                end
            end
        end
    end

    always @(*) begin
        if (grant_register != {NUM_GROUPS{1'b0}}) begin
            first_next = {last_granted[NUM_GROUPS-2:0], last_granted[NUM_GROUPS-1]};
        end else begin
            first_next = first_group;
        end
    end

    // Bit NUM_GROUPS*i + j is set when group j comes before group i
    always @(*) begin
        for (i = 0; i < NUM_GROUPS; i = i + 1) begin
            for (j = 0; j < NUM_GROUPS; j = j + 1) begin
                ahead_next[NUM_GROUPS*i + j] = 1'b0;
                for (m = 1; m < NUM_GROUPS; m = m + 1) begin
                    if (m <= (j - i + NUM_GROUPS) % NUM_GROUPS) begin
                        ahead_next[NUM_GROUPS*i + j] = ahead_next[NUM_GROUPS*i + j] | first_next[(i + m) % NUM_GROUPS];
                    end
                end
            end
        end
    end

    // The search starts at group 0 after reset
    always @(posedge clk) begin
        if (rst) begin
            first_group <= {{(NUM_GROUPS-1){1'b0}}, 1'b1};
            ahead <= RESET_AHEAD;
        end else begin
            first_group <= first_next;
            ahead <= ahead_next;
        end
    end

    // ------------------------------------------------------------------------
    // Grant and use counts per bucket
    // ------------------------------------------------------------------------

    reg  [NUM_GROUPS-1:0]    used_register;
    reg  [5*NUM_GROUPS-1:0]  used_table;
    wire [32*NUM_GROUPS-1:0] grant_decode;
    wire [32*NUM_GROUPS-1:0] used_decode;

    always @(posedge clk) begin
        if (rst) begin
            used_register <= {NUM_GROUPS{1'b0}};
        end else begin
            used_register <= perm_used;
        end
    end

    always @(posedge clk) begin
        used_table <= perm_used_table;
    end

    generate
        for (g = 0; g < NUM_GROUPS; g = g + 1) begin : decode
            for (t = 0; t < 32; t = t + 1) begin : table_bit
                assign grant_decode[32*g + t] = grant_register[g] & (grant_table[5*g +: 5] == t);
                assign used_decode[32*g + t] = used_register[g] & (used_table[5*g +: 5] == t);
            end
        end
    endgenerate

    reg [GRANT_WIDTH-1:0] granted [0:BUCKETS-1];
    reg [GRANT_WIDTH-1:0] used [0:BUCKETS-1];

    always @(*) begin
        for (i = 0; i < BUCKETS; i = i + 1) begin
            granted[i] = {GRANT_WIDTH{1'b0}};
            used[i] = {GRANT_WIDTH{1'b0}};
            for (j = 0; j < NUM_GROUPS; j = j + 1) begin
                if (i == GLOBAL ? grant_register[j] : grant_decode[32*j + i]) begin
                    granted[i] = granted[i] + 1'b1;
                end
                if (i == GLOBAL ? used_register[j] : used_decode[32*j + i]) begin
                    used[i] = used[i] + 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Token buckets
    // ------------------------------------------------------------------------

    // Each bucket keeps its level plus its outstanding permits as one sum,
    // tokens = level + 256 x outstanding. The refill rule then caps tokens at
    // DEPTH x 256, a grant moves a token from the level to the outstanding
    // count and leaves the sum alone, and a use takes the token out of the sum.
    generate
        for (b = 0; b < BUCKETS; b = b + 1) begin : bucket
            wire [15:0] rate;
            wire [7:0]  depth;

            if (b == GLOBAL) begin : global_settings
                assign rate = global_rate;
                assign depth = global_depth;
            end else begin : table_settings
                assign rate = table_rate[16*b +: 16];
                assign depth = table_depth[8*b +: 8];
            end

            reg  [15:0]                  tokens;
            reg  [OUTSTANDING_WIDTH-1:0] outstanding;
            wire [16:0]                  refill;
            wire [16:0]                  full;
            wire [15:0]                  capped;
            wire [16:0]                  remaining;
            wire [9:0]                   spare;

            // Refill, cap and uses
            assign refill = {1'b0, tokens} + {1'b0, rate};
            assign full = {1'b0, depth, 8'h00};
            assign capped = (refill > full) ? full[15:0] : refill[15:0];
            assign remaining = {1'b0, capped} - {{(9-GRANT_WIDTH){1'b0}}, used[b], 8'h00};

            always @(posedge clk) begin
                if (rst) begin
                    tokens <= {depth, 8'h00};
                    outstanding <= {OUTSTANDING_WIDTH{1'b0}};
                end else begin
                    tokens <= remaining[16] ? 16'd0 : remaining[15:0];
                    outstanding <= outstanding + {{(OUTSTANDING_WIDTH-GRANT_WIDTH){1'b0}}, granted[b]} - {{(OUTSTANDING_WIDTH-GRANT_WIDTH){1'b0}}, used[b]};
                end
            end

            // Whole tokens of the level, less the grants not yet counted as
            // outstanding, one cycle ahead of the arbitration that uses them
            assign spare = {2'b00, tokens[15:8]} - {{(10-OUTSTANDING_WIDTH){1'b0}}, outstanding} - {{(10-GRANT_WIDTH){1'b0}}, granted[b]};

            always @(posedge clk) begin
                if (rst) begin
                    available[b] <= {AVAILABLE_WIDTH{1'b0}};
                end else if (spare[9]) begin
                    available[b] <= {AVAILABLE_WIDTH{1'b0}};
                end else if (spare > {{(10-AVAILABLE_WIDTH){1'b0}}, AVAILABLE_LIMIT}) begin
                    available[b] <= AVAILABLE_LIMIT;
                end else begin
                    available[b] <= spare[AVAILABLE_WIDTH-1:0];
                end
            end
        end
    endgenerate

endmodule
