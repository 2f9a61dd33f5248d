// ----------------------------------------------------------------------------
// levuka_tue_tb.sv: self-checking top-level testbench of Levuka-TUE
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module levuka_tue_tb;

    // ============================================================ sizes and codes
    // The nets are sized for the largest group count, and the ID register gives G.
    localparam int MAX_GROUPS = 8;
    localparam int TABLES = 32;
    localparam int GLOBAL_BUCKET = 32;
    localparam int BUCKETS = 33;
    localparam int HISTORY = 1024;
    localparam int WINDOW_SIZES = 12;
    localparam int SETTLE_CYCLES = 300;

    localparam int ADDR_ID = 'h000;
    localparam int ADDR_STATUS = 'h001;
    localparam int ADDR_SEQ_NEXT = 'h002;
    localparam int ADDR_TABLE_ENABLE = 'h003;
    localparam int ADDR_GLOBAL_RATE = 'h004;
    localparam int ADDR_GLOBAL_DEPTH = 'h005;
    localparam int ADDR_BATCHES_DONE = 'h006;
    localparam int ADDR_TABLE_RATE = 'h040;
    localparam int ADDR_TABLE_DEPTH = 'h060;
    localparam int ADDR_GROUP_MAP = 'h080;

    localparam int OP_END = 'h00;
    localparam int OP_BEAT = 'h01;
    localparam int OP_REG_WRITE = 'h02;
    localparam int OP_BUBBLES = 'h03;
    localparam int OP_WAIT = 'h04;
    localparam int OP_DRAIN = 'h05;
    localparam int OP_CPL_READY = 'h06;
    localparam int OP_CHECK_STATUS = 'h07;
    localparam int OP_CHECK_ACCEPTED = 'h08;
    localparam int OP_BOUND = 'h09;
    localparam int OP_FILL_RATE = 'h0A;
    localparam int OP_FORBID_TABLE = 'h0B;
    localparam int OP_FLOOR = 'h0C;
    localparam int OP_READ_CHECK = 'h0D;

    localparam int MODE_OFF = 0;
    localparam int MODE_ON = 1;
    localparam int MODE_RANDOM = 2;

    localparam int SOURCE_QUEUE = 0;
    localparam int SOURCE_RANDOM = 1;
    localparam int SOURCE_WORKLOAD = 2;
    localparam int SOURCE_DROPPED = 3;

    localparam int WORKLOAD_RECORDS = 18000;
    localparam int WORKLOAD_WINDOW = 8000;
    localparam int WORKLOAD_SALT = 'hAA;

    localparam int STIM_LINES = 4096;
    localparam int IMAGE_LINES = 8192;
    localparam int CPL_LINES = 1024;

    // ============================================================ ports
    logic                        clk_core = 1'b0;
    logic                        clk_reg = 1'b0;
    logic                        core_pin_n = 1'b0;
    logic                        reg_pin_n = 1'b0;
    logic                        both_pin_n = 1'b1;
    wire                         rst_core_n = core_pin_n & both_pin_n;
    wire                         rst_reg_n = reg_pin_n & both_pin_n;

    logic                        in_valid = 1'b0;
    wire                         in_ready;
    logic [255:0]                in_data = '0;
    wire                         cpl_valid;
    logic                        cpl_ready = 1'b0;
    wire  [63:0]                 cpl_data;
    logic [MAX_GROUPS-1:0]       tm_bubble = '0;
    wire  [MAX_GROUPS-1:0]       tm_wr_valid;
    wire  [18*MAX_GROUPS-1:0]    tm_wr_row;
    wire  [32*MAX_GROUPS-1:0]    tm_wr_be;
    wire  [256*MAX_GROUPS-1:0]   tm_wr_data;
    logic                        reg_req = 1'b0;
    logic                        reg_write = 1'b0;
    logic [9:0]                  reg_addr = '0;
    logic [31:0]                 reg_wdata = '0;
    wire                         reg_ack;
    wire  [31:0]                 reg_rdata;
    logic                        scan_en = 1'b0;
    logic                        test_mode = 1'b0;
    logic [15:0]                 scan_in = '0;
    wire  [15:0]                 scan_out;

    levuka_tue dut (
        .clk_core    (clk_core),
        .clk_reg     (clk_reg),
        .rst_core_n  (rst_core_n),
        .rst_reg_n   (rst_reg_n),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .cpl_valid   (cpl_valid),
        .cpl_ready   (cpl_ready),
        .cpl_data    (cpl_data),
        .tm_bubble   (tm_bubble),
        .tm_wr_valid (tm_wr_valid),
        .tm_wr_row   (tm_wr_row),
        .tm_wr_be    (tm_wr_be),
        .tm_wr_data  (tm_wr_data),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ============================================================ run settings
    string       test_name = "random";
    int          seed = 1;
    real         period_ns = 1.1765;
    int          groups = 0;
    longint      cycle = 0;
    longint      reg_cycle = 0;
    longint      cycle_limit = 200000;
    int          failures = 0;
    bit          finished = 1'b0;
    bit          checking = 1'b0;

    // ============================================================ failure report
    function automatic void fail(string reason);
        failures++;
        if (failures <= 10) begin
            $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $realtime);
        end
    endfunction

    task automatic finish_run();
        if (failures == 0 && !finished) begin
            $display("FIGURE cycles %0d", cycle);
            $display("BENCH PASS");
        end else if (!finished) begin
            $display("BENCH FAIL: %0d checks failed", failures);
        end
        finished = 1'b1;
        $finish;
    endtask

    // ============================================================ random numbers
    // Each process keeps its own generator, so a run repeats exactly for its seed.
    longint unsigned core_random = 64'h0;
    longint unsigned reg_random = 64'h0;
    longint unsigned plan_random = 64'h0;

    function automatic longint unsigned step_random(ref longint unsigned state);
        state ^= state >> 12;
        state ^= state << 25;
        state ^= state >> 27;
        return state * 64'h2545F4914F6CDD1D;
    endfunction

    function automatic int below(ref longint unsigned state, input int limit);
        longint unsigned value = step_random(state);
        return int'((value >> 11) % longint'(limit));
    endfunction

    function automatic longint unsigned mix_entry(input int salt, input int index);
        longint unsigned value;
        value = {salt[15:0], 48'(index)};
        value = (value ^ (value >> 31)) * 64'h7FB5D329728EA185;
        value = (value ^ (value >> 27)) * 64'h81DADEF4BC2DD44D;
        return value ^ (value >> 33);
    endfunction

    // ============================================================ register shadow
    int unsigned shadow_seq_next = 0;
    int unsigned shadow_enable = 32'hFFFF_FFFF;
    int unsigned shadow_global_rate = 32'h400;
    int unsigned shadow_global_depth = 32'h20;
    int unsigned shadow_rate [TABLES];
    int unsigned shadow_depth [TABLES];
    int unsigned shadow_map [TABLES];

    function automatic int unsigned map_reset(int table_number);
        int unsigned value = 0;
        for (int bank = 0; bank < 4; bank++) begin
            value |= ((4 * table_number + bank) % groups) << (4 * bank);
        end
        return value;
    endfunction

    function automatic int unsigned reset_value(int address);
        if (address == ADDR_ID) return 32'h4C54_0000 + groups;
        if (address == ADDR_TABLE_ENABLE) return 32'hFFFF_FFFF;
        if (address == ADDR_GLOBAL_RATE) return 32'h400;
        if (address == ADDR_GLOBAL_DEPTH) return 32'h20;
        if (address >= ADDR_TABLE_RATE && address < ADDR_TABLE_RATE + TABLES) return 32'h100;
        if (address >= ADDR_TABLE_DEPTH && address < ADDR_TABLE_DEPTH + TABLES) return 32'h8;
        if (address >= ADDR_GROUP_MAP && address < ADDR_GROUP_MAP + TABLES) return map_reset(address - ADDR_GROUP_MAP);
        return 0;
    endfunction

    function automatic int unsigned write_mask(int address);
        if (address == ADDR_SEQ_NEXT || address == ADDR_TABLE_ENABLE) return 32'hFFFF_FFFF;
        if (address == ADDR_GLOBAL_RATE) return 32'hFFFF;
        if (address == ADDR_GLOBAL_DEPTH) return 32'hFF;
        if (address >= ADDR_TABLE_RATE && address < ADDR_TABLE_RATE + TABLES) return 32'hFFFF;
        if (address >= ADDR_TABLE_DEPTH && address < ADDR_TABLE_DEPTH + TABLES) return 32'hFF;
        if (address >= ADDR_GROUP_MAP && address < ADDR_GROUP_MAP + TABLES) return 32'h7777;
        return 0;
    endfunction

    function automatic bit is_bucket_register(int address);
        return address == ADDR_GLOBAL_RATE || address == ADDR_GLOBAL_DEPTH
            || (address >= ADDR_TABLE_RATE && address < ADDR_TABLE_DEPTH + TABLES);
    endfunction

    function automatic int unsigned shadow_read(int address);
        if (address == ADDR_SEQ_NEXT) return shadow_seq_next;
        if (address == ADDR_TABLE_ENABLE) return shadow_enable;
        if (address == ADDR_GLOBAL_RATE) return shadow_global_rate;
        if (address == ADDR_GLOBAL_DEPTH) return shadow_global_depth;
        if (address >= ADDR_TABLE_RATE && address < ADDR_TABLE_RATE + TABLES) return shadow_rate[address - ADDR_TABLE_RATE];
        if (address >= ADDR_TABLE_DEPTH && address < ADDR_TABLE_DEPTH + TABLES) return shadow_depth[address - ADDR_TABLE_DEPTH];
        if (address >= ADDR_GROUP_MAP && address < ADDR_GROUP_MAP + TABLES) return shadow_map[address - ADDR_GROUP_MAP];
        return reset_value(address);
    endfunction

    function automatic void shadow_write(int address, int unsigned value);
        int unsigned masked = value & write_mask(address);
        if (address == ADDR_SEQ_NEXT) shadow_seq_next = masked;
        if (address == ADDR_TABLE_ENABLE) shadow_enable = masked;
        if (address == ADDR_GLOBAL_RATE) shadow_global_rate = masked;
        if (address == ADDR_GLOBAL_DEPTH) shadow_global_depth = masked;
        if (address >= ADDR_TABLE_RATE && address < ADDR_TABLE_RATE + TABLES) shadow_rate[address - ADDR_TABLE_RATE] = masked;
        if (address >= ADDR_TABLE_DEPTH && address < ADDR_TABLE_DEPTH + TABLES) shadow_depth[address - ADDR_TABLE_DEPTH] = masked;
        if (address >= ADDR_GROUP_MAP && address < ADDR_GROUP_MAP + TABLES) shadow_map[address - ADDR_GROUP_MAP] = masked;
    endfunction

    function automatic void shadow_reset();
        shadow_seq_next = 0;
        shadow_enable = 32'hFFFF_FFFF;
        shadow_global_rate = 32'h400;
        shadow_global_depth = 32'h20;
        for (int t = 0; t < TABLES; t++) begin
            shadow_rate[t] = 32'h100;
            shadow_depth[t] = 32'h8;
            shadow_map[t] = map_reset(t);
        end
    endfunction

    function automatic int route(int table_number, int row);
        int group = (shadow_map[table_number] >> (4 * (row & 3))) & 7;
        if (!shadow_enable[table_number] || group >= groups) return -1;
        return group;
    endfunction

    function automatic int bucket_bound(int bucket, int window);
        int unsigned depth;
        int unsigned rate;
        if (bucket == GLOBAL_BUCKET) begin
            depth = shadow_global_depth;
            rate = shadow_global_rate;
        end else begin
            depth = shadow_depth[bucket];
            rate = shadow_rate[bucket];
        end
        return int'(depth) + int'((longint'(rate) * window + 255) / 256);
    endfunction

    // ============================================================ scoreboard
    int              record_group [$];
    int              record_row [$];
    int              record_word [$];
    int              record_table [$];
    longint unsigned record_entry [$];
    longint          record_cycle [$];
    int              record_of_entry [longint unsigned];
    int              last_written [int];
    int              last_expected [int];
    int              epoch_first = 0;

    longint unsigned expected_cpl [$];
    int              expected_cpl_last [$];
    int              batch_number = 0;
    int              batch_count = 0;
    bit              batch_break = 1'b0;
    bit              batch_dropped = 1'b0;
    int              covered_up_to = 0;
    int              completions_seen = 0;
    int              completions_total = 0;
    bit              cpl_presented = 1'b0;
    logic [63:0]     cpl_held = '0;

    longint unsigned model_cpl [$];
    bit              model_loaded = 1'b0;
    int              model_cpl_index = 0;

    longint          beats_accepted = 0;
    longint          records_accepted = 0;
    longint          rows_written = 0;
    longint          entries_written = 0;

    function automatic int word_key(int group, int row, int word);
        return (group << 20) | (row << 2) | word;
    endfunction

    function automatic void take_record(logic [127:0] slot);
        int index;
        int group;
        int row;
        int word;
        int table_number;
        int unsigned sequence_number;
        logic [63:0] completion;
        if (!slot[127]) return;
        index = record_group.size();
        row = int'(slot[83:66]);
        word = int'(slot[65:64]);
        table_number = int'(slot[88:84]);
        sequence_number = slot[120:89];
        if (sequence_number != shadow_seq_next) batch_break = 1'b1;
        shadow_seq_next = sequence_number + 1;
        if (batch_count < 20'hFFFFF) batch_count++;
        group = route(table_number, row);
        if (group < 0) batch_dropped = 1'b1;
        record_group.push_back(group);
        record_row.push_back(row);
        record_word.push_back(word);
        record_table.push_back(table_number);
        record_entry.push_back(slot[63:0]);
        record_cycle.push_back(cycle);
        if (record_of_entry.exists(slot[63:0])) fail($sformatf("bench reuses entry %h", slot[63:0]));
        record_of_entry[slot[63:0]] = index;
        if (group >= 0) last_expected[word_key(group, row, word)] = index;
        records_accepted++;
        if (slot[126]) begin
            completion = '0;
            completion[31:0] = sequence_number;
            completion[51:32] = 20'(batch_count);
            completion[55:52] = 4'(batch_number);
            completion[56] = batch_break;
            completion[57] = batch_dropped;
            expected_cpl.push_back(completion);
            expected_cpl_last.push_back(index);
            batch_number++;
            batch_count = 0;
            batch_break = 1'b0;
            batch_dropped = 1'b0;
        end
    endfunction

    // A core reset drops every row and batch in flight.
    function automatic void scoreboard_reset();
        epoch_first = record_group.size();
        covered_up_to = epoch_first;
        expected_cpl.delete();
        expected_cpl_last.delete();
        batch_number = 0;
        batch_count = 0;
        batch_break = 1'b0;
        batch_dropped = 1'b0;
        cpl_presented = 1'b0;
        completions_seen = 0;
        last_expected.delete();
        shadow_reset();
    endfunction

    // Every record up to the batch end must be at its port, itself or overwritten.
    function automatic void check_coverage(int last_record);
        for (int index = covered_up_to; index <= last_record; index++) begin
            int key;
            if (record_group[index] < 0) continue;
            key = word_key(record_group[index], record_row[index], record_word[index]);
            if (!last_written.exists(key) || last_written[key] < index) begin
                fail($sformatf("completion before record %0d (group %0d row %05h word %0d entry %h) was written",
                               index, record_group[index], record_row[index], record_word[index], record_entry[index]));
                return;
            end
        end
        covered_up_to = last_record + 1;
    endfunction

    // ============================================================ reset tracking
    longint core_fall = 0;
    longint core_rise = -1;
    longint core_fall_reg = 0;
    realtime core_rise_time = 0.0;
    bit     core_pin_seen = 1'b0;
    bit     core_cleared = 1'b1;
    longint ready_deadline = -1;
    int     core_hold = 20;
    longint reg_fall = 0;
    longint reg_rise = -1;
    bit     reg_pin_seen = 1'b0;
    int     reg_hold = 6;
    int     both_hold = 0;
    int     core_falls = 0;
    int     core_rises = 0;
    int     reg_falls = 0;
    longint core_reset_at = -1;
    longint reg_reset_at = -1;
    longint both_reset_at = -1;
    int     both_length = 5;

    function automatic bit core_quiet_window();
        if (!checking) return 1'b0;
        if (cycle < core_fall + 3) return 1'b0;
        if (core_rise < core_fall) return 1'b1;
        return cycle <= core_rise + (test_mode ? 0 : 1);
    endfunction

    // From the cycle after rst_core_n falls until shortly after it rises
    function automatic bit core_reset_recent();
        if (cycle < core_fall + 1) return 1'b0;
        return core_rise < core_fall || cycle <= core_rise + 2;
    endfunction

    function automatic bit reg_quiet_window();
        if (!checking) return 1'b0;
        if (reg_cycle < reg_fall + 3) return 1'b0;
        if (reg_rise < reg_fall) return 1'b1;
        return reg_cycle <= reg_rise + (test_mode ? 0 : 1);
    endfunction

    // ============================================================ stimulus state
    int              bubble_mode [MAX_GROUPS];
    int              bubble_density [MAX_GROUPS];
    logic [MAX_GROUPS-1:0] bubble_history [8];
    int              cpl_mode = MODE_ON;
    int              cpl_density = 256;

    // single notices timed from a beat's transfer
    longint          pulse_cycle [MAX_GROUPS];
    longint          pulse_beat = -1;
    int              pulse_group = 0;
    int              pulse_delay = 0;

    logic [255:0]    beat_queue [$];
    int              gap_queue [$];
    int              source = SOURCE_QUEUE;
    bit              presenting = 1'b0;
    int              gap_left = -1;
    longint          workload_final_cycle = -1;

    // random traffic
    int              traffic_left = 0;
    int              traffic_salt = 1;
    int              traffic_index = 0;
    int unsigned     traffic_sequence = 0;
    int              traffic_tables [$];
    int              traffic_highs = 4;
    int              traffic_sets = 16;
    int              traffic_end_odds = 30;
    int              traffic_gap_odds = 4;

    // one long batch to a disabled table
    localparam int SATURATION_RECORDS = (1 << 20) + 2;
    localparam int SATURATION_SALT = 'h5A;
    int              dropped_table = 11;
    int              dropped_index = 0;
    int unsigned     dropped_sequence = 0;

    // workload
    int              workload_table [MAX_GROUPS];
    int              workload_bank [MAX_GROUPS];
    int              workload_index = 0;

    // ============================================================ measurement state
    longint          bucket_total [BUCKETS];
    longint          bucket_history [BUCKETS][HISTORY];
    int              window_sizes [WINDOW_SIZES] = '{1, 2, 3, 4, 6, 8, 16, 32, 64, 128, 256, 512};
    longint          bound_valid_from = SETTLE_CYCLES;
    bit              bucket_change_open = 1'b0;
    bit              forbidden [TABLES];
    longint          group_writes [MAX_GROUPS];
    int              row_writes [int];

    // writes of one watched port row, and all writes per cycle while a burst is logged
    typedef struct packed {
        longint       cycle;
        logic [3:0]   words;
        logic [255:0] data;
    } row_write_t;
    row_write_t      watch_log [$];
    int              watch_group = -1;
    int              watch_row = -1;
    bit              burst_active = 1'b0;
    int              burst_writes [$];

    // ============================================================ generated streams
    function automatic logic [127:0] make_record(longint unsigned entry, int word, int row, int table_number,
                                                 int unsigned sequence_number, bit batch_end, bit valid, int reserved);
        logic [127:0] slot;
        slot[63:0] = entry;
        slot[65:64] = 2'(word);
        slot[83:66] = 18'(row);
        slot[88:84] = 5'(table_number);
        slot[120:89] = sequence_number;
        slot[125:121] = 5'(reserved);
        slot[126] = batch_end;
        slot[127] = valid;
        return slot;
    endfunction

    function automatic logic [127:0] workload_record(int index);
        int group = index % groups;
        int turn = index / groups;
        int row = ((turn / 64) << 8) | ((turn % 64) << 2) | workload_bank[group];
        return make_record(mix_entry(WORKLOAD_SALT, index), turn % 4, row, workload_table[group],
                           index, index == WORKLOAD_RECORDS - 1, 1'b1, 0);
    endfunction

    function automatic logic [127:0] dropped_record(int index);
        return make_record(mix_entry(SATURATION_SALT, index), index % 4, index % 'h40000, dropped_table,
                           dropped_sequence + index, index == SATURATION_RECORDS - 1, 1'b1, 0);
    endfunction

    function automatic void workload_setup();
        for (int group = 0; group < groups; group++) begin
            bit placed = 1'b0;
            for (int t = 0; t < TABLES && !placed; t++) begin
                bit used = 1'b0;
                for (int other = 0; other < group; other++) begin
                    if (workload_table[other] == t) used = 1'b1;
                end
                if (used) continue;
                for (int bank = 0; bank < 4 && !placed; bank++) begin
                    if ((4 * t + bank) % groups == group) begin
                        workload_table[group] = t;
                        workload_bank[group] = bank;
                        placed = 1'b1;
                    end
                end
            end
        end
    endfunction

    // Generators with side effects are tasks, so no simulator can fold them into a ?: and
    // evaluate both arms.
    task automatic random_record(output logic [127:0] slot);
        int table_number;
        int row;
        int word;
        int reserved;
        int unsigned sequence_number;
        bit batch_end;
        table_number = traffic_tables[below(core_random, traffic_tables.size())];
        row = below(core_random, traffic_highs) << 8;
        row |= below(core_random, traffic_sets) << 2;
        row |= below(core_random, 4);
        word = below(core_random, 4);
        reserved = below(core_random, 32);
        sequence_number = traffic_sequence;
        if (below(core_random, 300) == 0) sequence_number = 32'(step_random(core_random));
        traffic_sequence = sequence_number + 1;
        traffic_left--;
        batch_end = below(core_random, traffic_end_odds) == 0;
        if (traffic_left == 0) batch_end = 1'b1;
        traffic_index++;
        slot = make_record(mix_entry(traffic_salt, traffic_index), word, row, table_number,
                           sequence_number, batch_end, 1'b1, reserved);
    endtask

    task automatic random_empty_slot(output logic [127:0] slot);
        slot[63:0] = step_random(core_random);
        slot[127:64] = step_random(core_random);
        slot[127] = 1'b0;
    endtask

    task automatic refill_traffic();
        logic [127:0] slot0;
        logic [127:0] slot1;
        int gap;
        int draw;
        while (beat_queue.size() < 2) begin
            if (source == SOURCE_WORKLOAD) begin
                if (workload_index >= WORKLOAD_RECORDS) return;
                beat_queue.push_back({workload_record(workload_index + 1), workload_record(workload_index)});
                gap_queue.push_back(0);
                workload_index += 2;
            end else if (source == SOURCE_DROPPED) begin
                if (dropped_index >= SATURATION_RECORDS) return;
                beat_queue.push_back({dropped_record(dropped_index + 1), dropped_record(dropped_index)});
                gap_queue.push_back(0);
                dropped_index += 2;
            end else if (source == SOURCE_RANDOM) begin
                if (traffic_left <= 0) return;
                gap = 0;
                draw = below(core_random, traffic_gap_odds);
                if (draw == 0) gap = below(core_random, 6);
                draw = below(core_random, 60);
                if (draw == 0) begin
                    random_empty_slot(slot0);
                    random_empty_slot(slot1);
                end else begin
                    draw = below(core_random, 12);
                    if (draw == 0) random_empty_slot(slot0);
                    else random_record(slot0);
                    draw = below(core_random, 8);
                    if (traffic_left > 0 && draw != 0) random_record(slot1);
                    else random_empty_slot(slot1);
                end
                beat_queue.push_back({slot1, slot0});
                gap_queue.push_back(gap);
            end else begin
                return;
            end
        end
    endtask

    // ============================================================ core clock process
    logic [MAX_GROUPS-1:0] bubble_now;
    logic [MAX_GROUPS-1:0] write_valid;

    function automatic void check_port_writes();
        int writes_by_bucket [BUCKETS];
        for (int b = 0; b < BUCKETS; b++) writes_by_bucket[b] = 0;

        for (int g = 0; g < MAX_GROUPS; g++) begin
            logic        valid = tm_wr_valid[g];
            logic [17:0] row = tm_wr_row[18*g +: 18];
            logic [31:0] enables = tm_wr_be[32*g +: 32];
            logic [255:0] data = tm_wr_data[256*g +: 256];
            int          row_table = -1;
            int          words = 0;

            if (!valid) begin
                if (row != 0 || enables != 0 || data != 0) begin
                    fail($sformatf("group %0d: row %05h be %08h data nonzero %0d while tm_wr_valid is low",
                                   g, row, enables, data != 0));
                end
                continue;
            end
            if (g >= groups) begin
                fail($sformatf("tm_wr_valid[%0d] high beyond the %0d groups", g, groups));
                continue;
            end
            if (!bubble_history[(cycle - 3) & 7][g]) begin
                fail($sformatf("group %0d writes row %05h without a notice 3 cycles earlier", g, row));
            end
            if (core_quiet_window()) begin
                fail($sformatf("group %0d writes during core reset", g));
            end

            for (int w = 0; w < 4; w++) begin
                logic [7:0]  byte_enables = enables[8*w +: 8];
                logic [63:0] entry = data[64*w +: 64];
                int          index;
                int          key;
                if (byte_enables == 8'h00) begin
                    if (entry != 0) fail($sformatf("group %0d row %05h word %0d: data %h with enables low", g, row, w, entry));
                    continue;
                end
                if (byte_enables != 8'hFF) begin
                    fail($sformatf("group %0d row %05h word %0d: byte enables %02h not all or none", g, row, w, byte_enables));
                    continue;
                end
                words++;
                if (!record_of_entry.exists(entry)) begin
                    fail($sformatf("group %0d row %05h word %0d: entry %h belongs to no record", g, row, w, entry));
                    continue;
                end
                index = record_of_entry[entry];
                if (index < epoch_first) begin
                    fail($sformatf("group %0d row %05h word %0d: record %0d from before the core reset written",
                                   g, row, w, index));
                end
                if (record_group[index] != g || record_row[index] != int'(row) || record_word[index] != w) begin
                    fail($sformatf("group %0d row %05h word %0d: entry of record %0d (group %0d row %05h word %0d)",
                                   g, row, w, index, record_group[index], record_row[index], record_word[index]));
                    continue;
                end
                if (row_table >= 0 && record_table[index] != row_table) begin
                    fail($sformatf("group %0d row %05h: words of tables %0d and %0d in one write",
                                   g, row, row_table, record_table[index]));
                end
                row_table = record_table[index];
                key = word_key(g, int'(row), w);
                if (last_written.exists(key) && last_written[key] >= index) begin
                    fail($sformatf("group %0d row %05h word %0d: record %0d written after record %0d (stream order)",
                                   g, row, w, index, last_written[key]));
                end
                last_written[key] = index;
            end

            if (words == 0) begin
                fail($sformatf("group %0d row %05h written with no valid word", g, row));
                continue;
            end
            if (g == watch_group && int'(row) == watch_row) begin
                watch_log.push_back('{cycle, {enables[24], enables[16], enables[8], enables[0]}, data});
            end
            row_writes[(g << 20) | int'(row)]++;
            if (row_table >= 0) begin
                writes_by_bucket[row_table]++;
                if (forbidden[row_table]) fail($sformatf("table %0d written while it has no budget", row_table));
            end
            writes_by_bucket[GLOBAL_BUCKET]++;
            rows_written++;
            entries_written += words;
            group_writes[g]++;
        end
        if (burst_active) burst_writes.push_back(writes_by_bucket[GLOBAL_BUCKET]);

        // window bounds of the token buckets
        for (int b = 0; b < BUCKETS; b++) begin
            bucket_total[b] += writes_by_bucket[b];
            bucket_history[b][cycle % HISTORY] = bucket_total[b];
            if (writes_by_bucket[b] == 0 || bucket_change_open || register_change_pending()) continue;
            for (int s = 0; s < WINDOW_SIZES; s++) begin
                int  window = window_sizes[s];
                longint sum;
                if (cycle - window + 1 < bound_valid_from) continue;
                sum = bucket_total[b] - bucket_history[b][(cycle - window) % HISTORY];
                if (sum > bucket_bound(b, window)) begin
                    fail($sformatf("%s: %0d writes in %0d cycles, bound %0d",
                                   b == GLOBAL_BUCKET ? "all tables" : $sformatf("table %0d", b),
                                   sum, window, bucket_bound(b, window)));
                end
            end
        end
    endfunction

    function automatic void check_completion();
        if (!cpl_valid) begin
            if (cpl_data != 0) fail($sformatf("cpl_data %h while cpl_valid is low", cpl_data));
            if (cpl_presented && !core_reset_recent()) fail("cpl_valid fell before the record was taken");
            cpl_presented = 1'b0;
            return;
        end
        if (core_quiet_window()) fail("cpl_valid high during core reset");
        if (cpl_presented) begin
            if (cpl_data != cpl_held) fail($sformatf("cpl_data changed from %h to %h while waiting", cpl_held, cpl_data));
        end else begin
            cpl_presented = 1'b1;
            cpl_held = cpl_data;
            if (expected_cpl.size() == 0) begin
                fail($sformatf("completion %h with no batch closed", cpl_data));
            end else begin
                if (cpl_data != expected_cpl[0]) begin
                    fail($sformatf("completion %h, expected %h (batch %0d since reset)",
                                   cpl_data, expected_cpl[0], completions_seen));
                end
                check_coverage(expected_cpl_last[0]);
            end
            if (model_loaded) begin
                if (model_cpl_index >= model_cpl.size()) begin
                    fail($sformatf("completion %h beyond the model's %0d", cpl_data, model_cpl.size()));
                end else if (cpl_data != model_cpl[model_cpl_index]) begin
                    fail($sformatf("completion %h, model gives %h", cpl_data, model_cpl[model_cpl_index]));
                end
            end
        end
    endfunction

    function automatic void take_completion();
        if (expected_cpl.size() != 0) begin
            void'(expected_cpl.pop_front());
            void'(expected_cpl_last.pop_front());
        end
        completions_seen++;
        completions_total++;
        model_cpl_index++;
        cpl_presented = 1'b0;
    endfunction

    function automatic void drive_bubbles();
        logic [MAX_GROUPS-1:0] value = '0;
        for (int g = 0; g < groups; g++) begin
            case (bubble_mode[g])
                MODE_ON: value[g] = 1'b1;
                MODE_RANDOM: value[g] = below(core_random, 256) < bubble_density[g];
                default: value[g] = 1'b0;
            endcase
        end
        tm_bubble = value;
        bubble_history[cycle & 7] = value;
    endfunction

    // A pulse is added after the beat's transfer is known, so a delay of 0 hits that very cycle.
    function automatic void pulse_bubbles();
        if (pulse_beat >= 0 && beats_accepted >= pulse_beat) begin
            pulse_cycle[pulse_group] = cycle + pulse_delay;
            pulse_beat = -1;
        end
        for (int g = 0; g < groups; g++) begin
            if (pulse_cycle[g] == cycle) begin
                tm_bubble[g] = 1'b1;
                bubble_history[cycle & 7][g] = 1'b1;
            end
        end
    endfunction

    function automatic void drive_cpl_ready();
        case (cpl_mode)
            MODE_ON: cpl_ready = 1'b1;
            MODE_RANDOM: cpl_ready = below(core_random, 256) < cpl_density;
            default: cpl_ready = 1'b0;
        endcase
    endfunction

    task automatic drive_ingest();
        if (!(core_pin_n & both_pin_n)) gap_left = 0;
        if (!presenting) begin
            refill_traffic();
            if (beat_queue.size() != 0) begin
                if (gap_left < 0) gap_left = gap_queue[0];
                if (gap_left > 0) begin
                    gap_left--;
                end else begin
                    in_data = beat_queue.pop_front();
                    void'(gap_queue.pop_front());
                    gap_left = -1;
                    presenting = 1'b1;
                end
            end
        end
        in_valid = presenting;
        if (!presenting) in_data = '0;
    endtask

    always @(negedge clk_core) begin
        bit ready_now;

        bit completion_valid;

        // rst_core_n moved by the register process, taken at the safe side
        note_core_pin(1'b1);
        if (!core_cleared && cycle >= core_fall + 3) begin
            core_cleared = 1'b1;
            scoreboard_reset();
            bucket_change_open = 1'b1;
        end
        if (bucket_change_open && core_rise > core_fall && cycle > core_rise && !register_change_pending()) begin
            bucket_change_open = 1'b0;
            bound_valid_from = cycle + SETTLE_CYCLES;
        end

        // outputs of this cycle
        hold_core_outputs();
        ready_now = in_ready;
        completion_valid = cpl_valid;
        if (checking) begin
            check_port_writes();
            check_completion();
            if (core_quiet_window() && in_ready) begin
                fail($sformatf("in_ready high during core reset (rst_core_n fell in cycle %0d%s)", core_fall,
                               core_rise > core_fall ? $sformatf(", rose in cycle %0d", core_rise) : ""));
            end
            if (ready_deadline >= 0 && cycle <= ready_deadline && in_ready) ready_deadline = -1;
            if (ready_deadline >= 0 && cycle > ready_deadline) begin
                fail("in_ready still low 8 cycles after rst_core_n rose");
                ready_deadline = -1;
            end
        end

        // inputs of this cycle
        drive_bubbles();
        drive_cpl_ready();
        drive_ingest();

        // transfers at the coming edge
        if (checking && completion_valid && cpl_ready && cpl_presented) take_completion();
        if (in_valid && ready_now) begin
            if (core_quiet_window()) fail("beat accepted during core reset");
            take_record(in_data[127:0]);
            take_record(in_data[255:128]);
            beats_accepted++;
            if (source == SOURCE_WORKLOAD && workload_index >= WORKLOAD_RECORDS && beat_queue.size() == 0) begin
                workload_final_cycle = cycle;
            end
            presenting = 1'b0;
        end
        pulse_bubbles();

        measure_step();

        // core reset pin, moved after the outputs were sampled
        if (core_reset_at >= 0 && cycle >= core_reset_at) begin
            core_hold = 17;
            core_reset_at = -1;
        end
        if (core_hold > 0) begin
            core_hold--;
            core_pin_n = core_hold == 0;
        end
        note_core_pin(1'b0);

        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: %0d cycles", cycle_limit));
            finish_run();
        end
    end

    always @(posedge clk_core) cycle <= cycle + 1;

    // Outputs come from flip-flops, so nothing moves between the sample and the next edge.
    logic [MAX_GROUPS-1:0]     held_valid = '0;
    logic [18*MAX_GROUPS-1:0]  held_row = '0;
    logic [32*MAX_GROUPS-1:0]  held_be = '0;
    logic [256*MAX_GROUPS-1:0] held_data = '0;
    logic                      held_ready = 1'b0;
    logic                      held_cpl_valid = 1'b0;
    logic [63:0]               held_cpl_data = '0;
    logic                      held_ack = 1'b0;
    logic [31:0]               held_rdata = '0;

    function automatic void hold_core_outputs();
        held_valid = tm_wr_valid;
        held_row = tm_wr_row;
        held_be = tm_wr_be;
        held_data = tm_wr_data;
        held_ready = in_ready;
        held_cpl_valid = cpl_valid;
        held_cpl_data = cpl_data;
    endfunction

    always @(posedge clk_core) begin
        if (checking && cycle > 0) begin
            if (tm_wr_valid != held_valid || tm_wr_row != held_row || tm_wr_be != held_be || tm_wr_data != held_data) begin
                fail("write port outputs changed between clk_core edges");
            end
            if (in_ready != held_ready) fail("in_ready changed between clk_core edges");
            if (cpl_valid != held_cpl_valid || cpl_data != held_cpl_data) fail("completion outputs changed between clk_core edges");
        end
    end

    always @(posedge clk_reg) begin
        if (checking && reg_cycle >= 4) begin
            if (reg_ack != held_ack || reg_rdata != held_rdata) fail("register port outputs changed between clk_reg edges");
        end
    end

    function automatic void note_core_pin(bit moved_elsewhere);
        bit level = core_pin_n & both_pin_n;
        if (!level && core_pin_seen) begin
            core_fall = cycle;
            core_fall_reg = reg_cycle;
            core_cleared = 1'b0;
            core_falls++;
        end
        if (level && !core_pin_seen) begin
            core_rise = moved_elsewhere ? cycle - 1 : cycle;
            core_rise_time = $realtime;
            ready_deadline = core_rise + 8;
            core_rises++;
        end
        core_pin_seen = level;
    endfunction

    // ============================================================ measurements
    bit     fill_active = 1'b0;
    bit     fill_done = 1'b0;
    int     fill_mask = 0;
    int     fill_window = 0;
    longint fill_start = -1;
    realtime fill_start_time = 0.0;
    longint fill_count [MAX_GROUPS];
    longint fill_entries = 0;
    longint fill_base [MAX_GROUPS];
    longint fill_entry_base = 0;
    longint fill_seen [MAX_GROUPS];

    bit     floor_active = 1'b0;
    int     floor_table = 0;
    longint floor_end = 0;
    longint floor_base = 0;
    longint floor_writes = 0;

    function automatic void measure_step();
        if (fill_active) begin
            bit all_written = 1'b1;
            for (int g = 0; g < groups; g++) begin
                if (fill_mask[g] && group_writes[g] == fill_seen[g]) all_written = 1'b0;
            end
            if (fill_start < 0 && all_written) begin
                // the window opens in the cycle of the last first write
                fill_start = cycle;
                fill_start_time = $realtime;
                for (int g = 0; g < groups; g++) fill_base[g] = group_writes[g] - (tm_wr_valid[g] ? 1 : 0);
                fill_entry_base = entries_written - entries_this_cycle();
            end
            if (fill_start >= 0 && cycle == fill_start + fill_window - 1) begin
                for (int g = 0; g < groups; g++) fill_count[g] = group_writes[g] - fill_base[g];
                fill_entries = entries_written - fill_entry_base;
                fill_active = 1'b0;
                fill_done = 1'b1;
            end
        end
        if (floor_active && cycle >= floor_end) begin
            floor_writes = bucket_total[floor_table] - floor_base;
            floor_active = 1'b0;
        end
    endfunction

    function automatic int entries_this_cycle();
        int count = 0;
        for (int g = 0; g < groups; g++) begin
            if (tm_wr_valid[g]) begin
                for (int w = 0; w < 4; w++) count += tm_wr_be[32*g + 8*w] ? 1 : 0;
            end
        end
        return count;
    endfunction

    // ============================================================ register port process
    bit          command_valid = 1'b0;
    bit          command_write = 1'b0;
    int          command_address = 0;
    int unsigned command_data = 0;
    bit          command_done = 1'b0;
    bit          command_interrupted = 1'b0;
    int unsigned command_rdata = 0;
    longint      command_raise_cycle = 0;
    longint      command_raise_reg = 0;
    longint      command_release_reg = 0;
    bit          command_disturbed = 1'b0;
    longint      command_done_reg = 0;
    longint      command_ack_cycle = 0;
    realtime     command_ack_time = 0.0;
    int          port_state = 0;
    bit          port_read = 1'b0;
    logic [31:0] port_rdata_held = '0;
    longint      port_ack_low_from = 0;

    localparam int PORT_IDLE = 0;
    localparam int PORT_REQUEST = 1;
    localparam int PORT_RELEASE = 2;

    function automatic bit register_change_pending();
        return (port_state != PORT_IDLE || (command_valid && !command_done)) && command_write
            && is_bucket_register(command_address);
    endfunction

    always @(negedge clk_reg) begin
        logic        acknowledge;
        logic [31:0] read_data;
        reg_cycle++;

        // outputs of this cycle, judged once the power-up reset has acted
        acknowledge = reg_ack;
        read_data = reg_rdata;
        held_ack = reg_ack;
        held_rdata = reg_rdata;
        if (checking && reg_cycle >= 4) begin
            if (reg_quiet_window() && (acknowledge || read_data != 0)) begin
                fail($sformatf("reg_ack %0d reg_rdata %h during register reset", acknowledge, read_data));
            end
            if (!acknowledge && read_data != 0) fail($sformatf("reg_rdata %h while reg_ack is low", read_data));
            if (acknowledge && port_state == PORT_IDLE && reg_cycle >= port_ack_low_from) begin
                fail("reg_ack high with no request");
            end
            if (acknowledge && port_state == PORT_RELEASE && port_read && read_data != port_rdata_held) begin
                fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high", port_rdata_held, read_data));
            end
            if (acknowledge && port_state != PORT_IDLE && !port_read && read_data != 0) begin
                fail($sformatf("reg_rdata %h on the acknowledge of a write", read_data));
            end
        end

        // register reset pins, moved after the outputs were sampled
        if (reg_reset_at >= 0 && reg_cycle >= reg_reset_at) begin
            reg_hold = 5;
            reg_reset_at = -1;
        end
        if (both_reset_at >= 0 && reg_cycle >= both_reset_at) begin
            both_hold = both_length;
            both_reset_at = -1;
        end
        if (reg_hold > 0) begin
            reg_hold--;
            reg_pin_n = reg_hold == 0;
            if (reg_hold != 0) abandon_request();
        end
        if (both_hold > 0) begin
            both_hold--;
            both_pin_n = both_hold == 0;
            if (both_hold != 0) abandon_request();
        end
        if (!(reg_pin_n & both_pin_n) && reg_pin_seen) begin
            reg_fall = reg_cycle;
            reg_falls++;
        end
        if ((reg_pin_n & both_pin_n) && !reg_pin_seen) reg_rise = reg_cycle;
        reg_pin_seen = reg_pin_n & both_pin_n;

        // four-phase handshake, timed only while neither domain is in reset
        if (!(core_pin_n & both_pin_n) || !(reg_pin_n & both_pin_n) || core_reset_recent()) command_disturbed = 1'b1;
        if (reg_pin_n & both_pin_n) begin
            case (port_state)
                PORT_REQUEST: begin
                    if (!acknowledge && !command_disturbed && reg_cycle > command_raise_reg + 9) begin
                        fail($sformatf("reg_ack not high 8 clk_reg cycles after reg_req rose in cycle %0d", command_raise_reg));
                        command_disturbed = 1'b1;
                    end
                    if (acknowledge) begin
                        command_rdata = read_data;
                        port_rdata_held = read_data;
                        command_ack_cycle = cycle;
                        command_ack_time = $realtime;
                        reg_req = 1'b0;
                        command_release_reg = reg_cycle;
                        port_state = PORT_RELEASE;
                        if (command_write && is_bucket_register(command_address)) begin
                            bound_valid_from = cycle + SETTLE_CYCLES;
                        end
                    end
                end
                PORT_RELEASE: begin
                    if (acknowledge && !command_disturbed && reg_cycle > command_release_reg + 9) begin
                        fail($sformatf("reg_ack still high 8 clk_reg cycles after reg_req fell in cycle %0d", command_release_reg));
                        command_disturbed = 1'b1;
                    end
                    if (!acknowledge) begin
                        port_state = PORT_IDLE;
                        command_done = 1'b1;
                        command_done_reg = reg_cycle;
                    end
                end
                default: ;
            endcase
            if (port_state == PORT_IDLE && command_valid && !command_done) begin
                reg_req = 1'b1;
                reg_write = command_write;
                reg_addr = 10'(command_address);
                reg_wdata = command_data;
                if (!command_write) reg_wdata = below(reg_random, 1 << 30);
                port_read = !command_write;
                command_raise_cycle = cycle;
                command_raise_reg = reg_cycle;
                command_disturbed = 1'b0;
                port_state = PORT_REQUEST;
            end
        end
    end

    // A register reset abandons the request, as the host would. With a decoy set,
    // the host's other pins show a write of the decoy value to the decoy address
    // while it is reset, with reg_req raised at the fall when decoy_raise is set.
    bit          decoy_enable = 1'b0;
    bit          decoy_raise = 1'b0;
    int          decoy_address = 0;
    int unsigned decoy_value = 0;

    function automatic void abandon_request();
        if (port_state != PORT_IDLE) begin
            command_interrupted = 1'b1;
            command_done = 1'b1;
            port_state = PORT_IDLE;
        end
        reg_req = 1'b0;
        if (decoy_enable) begin
            reg_req = decoy_raise && reg_pin_seen;
            reg_write = 1'b1;
            reg_addr = 10'(decoy_address);
            reg_wdata = decoy_value;
        end
        port_ack_low_from = reg_cycle + 8;
    endfunction

    // ============================================================ sequencer tasks
    task automatic tick(int count = 1);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic reg_start(bit write, int address, int unsigned data);
        command_write = write;
        command_address = address;
        command_data = data;
        command_done = 1'b0;
        command_interrupted = 1'b0;
        command_valid = 1'b1;
    endtask

    task automatic reg_finish(output int unsigned rdata);
        wait (command_done);
        command_valid = 1'b0;
        rdata = command_rdata;
        @(posedge clk_core);
    endtask

    task automatic reg_access(bit write, int address, int unsigned data, output int unsigned rdata);
        reg_start(write, address, data);
        reg_finish(rdata);
        if (write && !command_interrupted) shadow_write(address, data);
    endtask

    task automatic reg_write_task(int address, int unsigned data);
        int unsigned unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read_task(int address, output int unsigned data);
        reg_access(1'b0, address, 0, data);
    endtask

    task automatic reg_expect(int address, int unsigned expected, string what);
        int unsigned value;
        reg_read_task(address, value);
        if (value !== expected) fail($sformatf("%s: register %03h reads %h, expected %h", what, address, value, expected));
    endtask

    function automatic void set_bubbles(int mode, int density, int mask);
        for (int g = 0; g < groups; g++) begin
            if (mask == 0 || mask[g]) begin
                bubble_mode[g] = mode;
                bubble_density[g] = density;
            end
        end
    endfunction

    task automatic wait_sent();
        while (beat_queue.size() != 0 || presenting) tick();
    endtask

    // Wait until ingest is empty, so a register write cannot race a record.
    task automatic quiesce();
        int unsigned status;
        wait_sent();
        do begin
            reg_read_task(ADDR_STATUS, status);
        end while (!status[3]);
        tick(16);
    endtask

    task automatic drain(int extra = 0);
        wait_sent();
        while (expected_cpl.size() != 0) tick();
        tick(extra);
    endtask

    // ============================================================ power-up
    task automatic power_up();
        logic [31:0] identity;
        while (core_hold > 0 || reg_hold > 0) tick();
        tick(12);
        reg_read_task(ADDR_ID, identity);
        if (identity[31:16] != 16'h4C54 || identity[3:0] < 1 || identity[3:0] > MAX_GROUPS) begin
            fail($sformatf("ID register reads %h", identity));
            finish_run();
        end
        groups = int'(identity[3:0]);
        shadow_reset();
        for (int g = 0; g < MAX_GROUPS; g++) begin
            bubble_mode[g] = MODE_ON;
            bubble_density[g] = 256;
            group_writes[g] = 0;
        end
        $display("groups %0d", groups);
    endtask

    // ============================================================ directed cases
    logic [319:0] stim_memory [STIM_LINES];
    logic [63:0]  cpl_memory [CPL_LINES];
    logic [127:0] image_memory [IMAGE_LINES];

    task automatic load_case(string name, bit with_image);
        string folder = $sformatf("tests/cases/g%0d/", groups);
        for (int i = 0; i < STIM_LINES; i++) stim_memory[i] = {8'hFF, 312'h0};
        for (int i = 0; i < CPL_LINES; i++) cpl_memory[i] = 64'hFFFF_FFFF_FFFF_FFFF;
        $readmemh({folder, name, ".stim.hex"}, stim_memory);
        $readmemh({folder, name, ".cpl.hex"}, cpl_memory);
        if (stim_memory[0][319:312] == 8'hFF || cpl_memory[0] == 64'hFFFF_FFFF_FFFF_FFFF) begin
            fail($sformatf("case files %s%s.* missing", folder, name));
            finish_run();
        end
        model_cpl.delete();
        for (int i = 0; i < int'(cpl_memory[0]); i++) model_cpl.push_back(cpl_memory[i + 1]);
        model_loaded = 1'b1;
        model_cpl_index = 0;
        if (with_image) begin
            for (int i = 0; i < IMAGE_LINES; i++) image_memory[i] = {128{1'b1}};
            $readmemh({folder, name, ".image.hex"}, image_memory);
            if (&image_memory[0]) begin
                fail($sformatf("case file %s%s.image.hex missing", folder, name));
                finish_run();
            end
        end
    endtask

    task automatic run_case(string name);
        int line = 0;
        longint case_beats = beats_accepted;
        load_case(name, 1'b1);

        forever begin
            logic [319:0] operation = stim_memory[line];
            int           code = int'(operation[319:312]);
            int           first = int'(operation[311:288]);
            int unsigned  second = operation[287:256];
            logic [255:0] data = operation[255:0];
            line++;
            case (code)
                OP_END: break;
                OP_BEAT: begin
                    beat_queue.push_back(data);
                    gap_queue.push_back(first);
                end
                OP_REG_WRITE: begin
                    quiesce();
                    reg_write_task(first, second);
                end
                OP_BUBBLES: set_bubbles(first, int'(second), int'(data[7:0]));
                OP_WAIT: tick(first);
                OP_DRAIN: drain(first);
                OP_CPL_READY: begin
                    cpl_mode = first;
                    cpl_density = int'(second);
                end
                OP_CHECK_STATUS: begin
                    int unsigned status;
                    tick(first);
                    reg_read_task(ADDR_STATUS, status);
                    if (status != second) fail($sformatf("STATUS reads %h, expected %h", status, second));
                end
                OP_CHECK_ACCEPTED: begin
                    tick(first);
                    if (second != 32'hFFFF_FFFF && beats_accepted - case_beats != longint'(second)) begin
                        fail($sformatf("%0d beats accepted, expected %0d", beats_accepted - case_beats, second));
                    end
                    if (data[0] && in_ready) fail("in_ready high, expected low");
                end
                OP_BOUND: begin
                    if (bucket_bound(first, int'(second)) != int'(data[31:0])) begin
                        fail($sformatf("bench bound %0d for bucket %0d over %0d cycles, model gives %0d",
                                       bucket_bound(first, int'(second)), first, second, data[31:0]));
                    end
                end
                OP_FILL_RATE: fill_rate(first, int'(second));
                OP_FORBID_TABLE: forbidden[first] = second[0];
                OP_FLOOR: begin
                    floor_table = first;
                    floor_base = bucket_total[first];
                    floor_end = cycle + second;
                    floor_active = 1'b1;
                    wait (!floor_active);
                    if (floor_writes < longint'(data[31:0])) begin
                        fail($sformatf("table %0d: %0d writes in %0d cycles under full demand, rate gives at least %0d",
                                       first, floor_writes, second, data[31:0]));
                    end
                end
                OP_READ_CHECK: begin
                    quiesce();
                    reg_expect(first, second, "model value");
                end
                default: begin
                    fail($sformatf("case %s line %0d: unknown operation %02h", name, line, code));
                    break;
                end
            endcase
        end
        drain(20);
        check_final_image(1'b1);
    endtask

    task automatic fill_rate(int mask, int window);
        fill_mask = mask;
        fill_window = window;
        fill_start = -1;
        for (int g = 0; g < groups; g++) fill_seen[g] = group_writes[g];
        fill_done = 1'b0;
        fill_active = 1'b1;
        wait (fill_done);
        for (int g = 0; g < groups; g++) begin
            if (mask[g] && fill_count[g] < window / 4) begin
                fail($sformatf("group %0d wrote %0d rows in %0d cycles with a notice every cycle, expected %0d",
                               g, fill_count[g], window, window / 4));
            end
        end
    endtask

    // Last write of every word against the stream, and against the model's image.
    function automatic void check_final_image(bit with_model);
        int key;
        int lines;
        if (expected_cpl.size() != 0) fail($sformatf("%0d completions never sent", expected_cpl.size()));
        if (batch_count != 0) fail($sformatf("bench left %0d records after the last batch end", batch_count));
        foreach (last_expected[k]) begin
            if (!last_written.exists(k) || last_written[k] != last_expected[k]) begin
                fail($sformatf("group %0d row %05h word %0d: last write is record %0d, expected record %0d (taken in cycle %0d)",
                               k >> 20, (k >> 2) & 18'h3FFFF, k & 3,
                               last_written.exists(k) ? last_written[k] : -1, last_expected[k],
                               record_cycle[last_expected[k]]));
            end
        end
        if (!with_model) return;
        if (model_cpl_index != model_cpl.size()) begin
            fail($sformatf("%0d completions seen, the model gives %0d", model_cpl_index, model_cpl.size()));
        end
        lines = int'(image_memory[0]);
        for (int i = 1; i <= lines; i++) begin
            logic [127:0] line = image_memory[i];
            key = word_key(int'(line[127:120]), int'(line[113:96]), int'(line[65:64]));
            if (!last_written.exists(key) || record_entry[last_written[key]] != line[63:0]) begin
                fail($sformatf("group %0d row %05h word %0d: table memory holds %h, model gives %h",
                               line[127:120], line[113:96], line[65:64],
                               last_written.exists(key) ? record_entry[last_written[key]] : 64'h0, line[63:0]));
            end
        end
        if (last_written.size() != lines) begin
            fail($sformatf("%0d words written, the model's image has %0d", last_written.size(), lines));
        end
    endfunction

    // ============================================================ closing checks
    task automatic close_run();
        int unsigned value;
        source = SOURCE_QUEUE;
        drain(20);
        check_final_image(1'b0);
        reg_expect(ADDR_STATUS, 32'h8, "idle STATUS");
        reg_expect(ADDR_BATCHES_DONE, completions_seen, "BATCHES_DONE");
        $display("records %0d, rows written %0d, entries written %0d, completions %0d",
                 records_accepted, rows_written, entries_written, completions_total);
    endtask

    // ============================================================ run: workload
    task automatic run_workload();
        longint window_start;
        workload_setup();
        reg_write_task(ADDR_GLOBAL_RATE, 32'hFFFF);
        reg_write_task(ADDR_GLOBAL_DEPTH, 32'hFF);
        for (int g = 0; g < groups; g++) begin
            reg_write_task(ADDR_TABLE_RATE + workload_table[g], 32'hFFFF);
            reg_write_task(ADDR_TABLE_DEPTH + workload_table[g], 32'hFF);
        end
        load_case("workload", 1'b0);
        tick(16);
        set_bubbles(MODE_ON, 256, 0);
        cpl_mode = MODE_ON;
        source = SOURCE_WORKLOAD;

        fill_rate((1 << groups) - 1, WORKLOAD_WINDOW);
        window_start = fill_start;
        $display("FIGURE drain_entries_per_kcycle %0d", fill_entries * 1000 / WORKLOAD_WINDOW);
        $display("FIGURE groups %0d", groups);
        $display("FIGURE drain_start_ns %0d", longint'(fill_start_time));
        $display("FIGURE drain_end_ns %0d", longint'(fill_start_time + WORKLOAD_WINDOW * period_ns));
        while (workload_final_cycle < 0) tick();
        if (workload_final_cycle <= window_start + WORKLOAD_WINDOW - 1) begin
            fail($sformatf("too few records: the last entered ingest at cycle %0d, inside the window ending at %0d",
                           workload_final_cycle, window_start + WORKLOAD_WINDOW - 1));
        end
        drain(20);
        if (model_cpl_index != model_cpl.size()) fail("workload completion missing");
        close_run();
    endtask


    // ============================================================ run: registers
    function automatic bit is_mapped(int address);
        return address <= ADDR_BATCHES_DONE || (address >= ADDR_TABLE_RATE && address < ADDR_GROUP_MAP + TABLES);
    endfunction

    task automatic check_all_registers(string what);
        for (int address = 0; address < ADDR_GROUP_MAP + TABLES; address++) begin
            if (!is_mapped(address)) continue;
            if (address == ADDR_STATUS) reg_expect(address, 32'h8, what);
            else if (address == ADDR_BATCHES_DONE) reg_expect(address, completions_seen, what);
            else reg_expect(address, shadow_read(address), what);
        end
    endtask

    task automatic core_reset(int length);
        int rises = core_rises;
        core_hold = length + 1;
        wait (core_rises == rises + 1);
        tick(10);
    endtask

    task automatic sane_budgets();
        for (int t = 0; t < TABLES; t++) begin
            reg_write_task(ADDR_TABLE_RATE + t, 32'h100 + below(plan_random, 32'h300));
            reg_write_task(ADDR_TABLE_DEPTH + t, 2 + below(plan_random, 14));
        end
        reg_write_task(ADDR_GLOBAL_RATE, 32'h400);
        reg_write_task(ADDR_GLOBAL_DEPTH, 32'h40);
    endtask

    task automatic traffic_start(int records);
        traffic_tables.delete();
        for (int i = 0; i < 6; i++) traffic_tables.push_back(below(plan_random, TABLES));
        traffic_salt = 16'h100 + seed;
        traffic_sequence = shadow_seq_next;
        traffic_left = records;
        source = SOURCE_RANDOM;
    endtask

    task automatic traffic_stop();
        if (traffic_left > 1) traffic_left = 1;
        while (traffic_left > 0 || beat_queue.size() != 0 || presenting) tick();
        source = SOURCE_QUEUE;
    endtask

    task automatic run_registers();
        int unmapped [$];
        int samples [$];
        int unsigned value;
        int unsigned status;

        // reset values
        check_all_registers("reset value");

        // unmapped addresses, among them aliases of mapped ones
        unmapped = '{'h007, 'h008, 'h00F, 'h010, 'h01F, 'h020, 'h03F, 'h0A0, 'h0A7, 'h0BF, 'h0C0, 'h0E5, 'h0FF};
        samples = '{'h000, 'h002, 'h003, 'h004, 'h005, 'h006, 'h045, 'h06A, 'h09F};
        foreach (samples[i]) begin
            unmapped.push_back(samples[i] | 'h100);
            unmapped.push_back(samples[i] | 'h200);
            unmapped.push_back(samples[i] | 'h300);
        end
        foreach (unmapped[i]) reg_expect(unmapped[i], 0, "unmapped address");

        // every writable bit, all ones and a pattern
        for (int pass = 0; pass < 2; pass++) begin
            for (int address = 0; address < ADDR_GROUP_MAP + TABLES; address++) begin
                if (write_mask(address) == 0) continue;
                value = 32'hFFFF_FFFF;
                if (pass != 0) value = 32'(step_random(plan_random));
                reg_write_task(address, value);
            end
            check_all_registers(pass == 0 ? "all ones written" : "pattern written");
        end

        // writes to read-only and unmapped addresses are ignored
        reg_write_task(ADDR_ID, ~reset_value(ADDR_ID));
        reg_write_task(ADDR_STATUS, 32'hFFFF_FFFF);
        reg_write_task(ADDR_BATCHES_DONE, 32'h1234_5678);
        foreach (unmapped[i]) reg_write_task(unmapped[i], 32'(step_random(plan_random)));
        check_all_registers("after writes to read-only and unmapped addresses");
        foreach (unmapped[i]) reg_expect(unmapped[i], 0, "unmapped address after a write");

        // traffic under the programmed map, enables and sequence
        sane_budgets();
        for (int t = 0; t < TABLES; t++) begin
            value = 0;
            for (int bank = 0; bank < 4; bank++) value |= below(plan_random, groups + 1) << (4 * bank);
            reg_write_task(ADDR_GROUP_MAP + t, value);
        end
        reg_write_task(ADDR_TABLE_ENABLE, ~(32'h1 << below(plan_random, TABLES)));
        reg_write_task(ADDR_SEQ_NEXT, 32'(step_random(plan_random)));
        set_bubbles(MODE_RANDOM, 128, 0);
        cpl_mode = MODE_RANDOM;
        cpl_density = 96;
        traffic_start(600);
        for (int i = 0; i < 8; i++) begin
            reg_read_task(ADDR_STATUS, status);
            if (status[2:0] > 4 || status[31:4] != 0) fail($sformatf("STATUS reads %h during traffic", status));
        end
        traffic_stop();
        drain(20);
        reg_expect(ADDR_BATCHES_DONE, completions_seen, "BATCHES_DONE after traffic");
        reg_expect(ADDR_SEQ_NEXT, shadow_seq_next, "SEQ_NEXT after traffic");

        // a core reset returns every register to its reset value
        core_reset(16);
        check_all_registers("after a core reset");
        close_run();
    endtask

    // ============================================================ run: random
    task automatic random_registers();
        int unsigned value;
        for (int i = 0; i < 3; i++) begin
            value = 0;
            for (int bank = 0; bank < 4; bank++) value |= below(plan_random, 8) << (4 * bank);
            reg_write_task(ADDR_GROUP_MAP + traffic_tables[below(plan_random, traffic_tables.size())], value);
        end
        if (below(plan_random, 2) == 0) begin
            reg_write_task(ADDR_TABLE_ENABLE, ~(32'h1 << traffic_tables[below(plan_random, traffic_tables.size())]));
        end else begin
            reg_write_task(ADDR_TABLE_ENABLE, 32'hFFFF_FFFF);
        end
        value = 32'(step_random(plan_random));
        reg_write_task(ADDR_SEQ_NEXT, value);
        traffic_sequence = value + below(plan_random, 2);
        for (int i = 0; i < 2; i++) begin
            int t = traffic_tables[below(plan_random, traffic_tables.size())];
            reg_write_task(ADDR_TABLE_RATE + t, 32'h20 + below(plan_random, 32'h1E0));
            reg_write_task(ADDR_TABLE_DEPTH + t, 1 + below(plan_random, 8));
        end
        reg_write_task(ADDR_GLOBAL_RATE, 32'h100 + below(plan_random, 32'h500));
        reg_write_task(ADDR_GLOBAL_DEPTH, 2 + below(plan_random, 30));
    endtask

    task automatic random_regime();
        case (below(plan_random, 7))
            0: set_bubbles(MODE_ON, 256, 0);
            1: set_bubbles(MODE_RANDOM, 16 + below(plan_random, 240), 0);
            2: begin
                for (int g = 0; g < groups; g++) set_bubbles(MODE_RANDOM, below(plan_random, 257), 1 << g);
            end
            3: begin
                set_bubbles(MODE_OFF, 0, 0);
                tick(SETTLE_CYCLES + 20);
                set_bubbles(MODE_ON, 256, 0);
            end
            4: begin
                set_bubbles(MODE_ON, 256, 0);
                set_bubbles(MODE_OFF, 0, 1 << below(plan_random, groups));
            end
            5: set_bubbles(MODE_RANDOM, 220, 0);
            default: begin
                set_bubbles(MODE_ON, 256, 0);
                traffic_gap_odds = 1;
                tick(200);
            end
        endcase
        case (below(plan_random, 4))
            0: cpl_mode = MODE_ON;
            1: begin
                cpl_mode = MODE_RANDOM;
                cpl_density = 128;
            end
            2: begin
                cpl_mode = MODE_RANDOM;
                cpl_density = 24;
            end
            default: begin
                cpl_mode = MODE_OFF;
                tick(150);
                cpl_mode = MODE_ON;
            end
        endcase
        traffic_gap_odds = 2 + below(plan_random, 10);
        traffic_end_odds = 8 + below(plan_random, 60);
    endtask

    task automatic run_random();
        traffic_tables.delete();
        for (int i = 0; i < 6; i++) traffic_tables.push_back(below(plan_random, TABLES));
        traffic_highs = 2 + below(plan_random, 4);
        traffic_sets = 4 + below(plan_random, 24);
        for (int phase = 0; phase < 3; phase++) begin
            quiesce();
            random_registers();
            traffic_salt = 16'h200 + seed;
            traffic_left = 2500;
            source = SOURCE_RANDOM;
            while (traffic_left > 0 || beat_queue.size() != 0 || presenting) begin
                random_regime();
                tick(150 + below(plan_random, 450));
            end
            set_bubbles(MODE_ON, 256, 0);
            cpl_mode = MODE_ON;
            drain(20);
        end
        close_run();
    endtask

    // ============================================================ run: resets
    function automatic bit in_pool(int table_number);
        foreach (traffic_tables[i]) if (traffic_tables[i] == table_number) return 1'b1;
        return 1'b0;
    endfunction

    task automatic settle_bounds();
        bound_valid_from = cycle + SETTLE_CYCLES;
    endtask

    task automatic run_resets();
        int spare [$];
        int unsigned value;
        int unsigned old_value;
        int unsigned new_value;
        int transfer_core;
        int transfer_reg;
        int target;
        int falls;
        int rises;
        longint raise;
        longint ack;
        longint ack_reg;
        realtime ack_time;
        bit after_reset;
        bit read;

        traffic_start(1 << 30);
        traffic_end_odds = 20;
        set_bubbles(MODE_RANDOM, 160, 0);
        cpl_mode = MODE_RANDOM;
        cpl_density = 200;
        for (int t = 0; t < TABLES; t++) if (!in_pool(t)) spare.push_back(t);
        both_length = 1 + ((16.0 * period_ns / 10.0) > 4.0 ? int'($ceil(16.0 * period_ns / 10.0)) : 4);

        // core reset alone
        $display("cycle %0d: core reset alone in mid-traffic, then a register read in the first clk_reg cycle", cycle);
        tick(300 + below(plan_random, 400));
        reg_write_task(ADDR_TABLE_RATE + spare[0], 32'h0123);
        reg_write_task(ADDR_GLOBAL_DEPTH, 32'h33);
        reg_write_task(ADDR_GROUP_MAP + spare[1], 32'h1032);
        tick(below(plan_random, 200));
        rises = core_rises;
        core_hold = 17;
        wait (core_rises == rises + 1);
        reg_start(1'b0, ADDR_TABLE_RATE + spare[0], 0);
        reg_finish(value);
        if (value != 32'h100) fail($sformatf("TABLE_RATE[%0d] reads %h after a core reset", spare[0], value));
        reg_expect(ADDR_GLOBAL_DEPTH, 32'h20, "after a core reset");
        reg_expect(ADDR_GROUP_MAP + spare[1], map_reset(spare[1]), "after a core reset");
        tick(300 + below(plan_random, 300));

        // register reset alone
        $display("cycle %0d: register reset alone, idle and in each cycle of a transfer", cycle);
        reg_start(1'b1, ADDR_TABLE_DEPTH + spare[2], 32'h11);
        reg_finish(value);
        shadow_write(ADDR_TABLE_DEPTH + spare[2], 32'h11);
        transfer_reg = int'(command_done_reg - command_raise_reg);
        $display("register transfer: %0d clk_reg cycles", transfer_reg);
        decoy_address = ADDR_TABLE_DEPTH + spare[6];
        decoy_enable = 1'b1;
        for (int pass = 0; pass < 2; pass++) for (int offset = 0; offset <= transfer_reg + 2; offset++) begin
            target = ADDR_TABLE_DEPTH + spare[2 + offset % 4];
            old_value = shadow_read(target);
            new_value = 32'h40 + offset;
            decoy_raise = pass == 1;
            decoy_value = 32'h80 + 32'h40 * pass + offset;
            falls = reg_falls;
            if (offset == 0) begin
                reg_reset_at = reg_cycle + 1;
            end else begin
                reg_start(1'b1, target, new_value);
                wait (port_state == PORT_REQUEST);
                reg_reset_at = command_raise_reg + offset;
                wait (command_done);
                command_valid = 1'b0;
            end
            wait (reg_falls == falls + 1);
            reg_start(1'b0, target, 0);
            reg_finish(value);
            if (value != old_value && (offset == 0 || value != new_value)) begin
                fail($sformatf("register reset %0d cycles into a write: %03h reads %h, expected %h or %h",
                               offset, target, value, old_value, new_value));
            end
            shadow_write(target, value);
            reg_start(1'b0, decoy_address, 0);
            reg_finish(value);
            if (value != shadow_read(decoy_address)) begin
                string pins = decoy_raise ? "reg_req raised at the fall" : "reg_req low";
                fail($sformatf("register reset %0d cycles into a write, host pins showing %s and a write of %h to %03h: it reads %h, expected %h",
                               offset, pins, decoy_value, decoy_address, value, shadow_read(decoy_address)));
                shadow_write(decoy_address, value);
            end
            settle_bounds();
            tick(below(plan_random, 40));
        end
        decoy_enable = 1'b0;

        // core reset across a transfer
        $display("cycle %0d: core reset in each cycle of a transfer", cycle);
        reg_start(1'b1, ADDR_TABLE_RATE + spare[0], 32'h155);
        wait (port_state == PORT_REQUEST);
        raise = command_raise_cycle;
        reg_finish(value);
        shadow_write(ADDR_TABLE_RATE + spare[0], 32'h155);
        transfer_core = int'(cycle - raise);
        $display("register transfer: %0d clk_core cycles", transfer_core);
        for (int offset = 0; offset <= transfer_core + 2; offset++) begin
            read = offset % 3 == 2;
            target = ADDR_TABLE_RATE + spare[offset % 4];
            if (read) begin
                reg_write_task(target, 32'h300 + offset);
            end
            old_value = shadow_read(target);
            new_value = 32'h200 + offset;
            rises = core_rises;
            reg_start(!read, target, read ? 0 : new_value);
            wait (port_state == PORT_REQUEST);
            core_reset_at = command_raise_cycle + offset;
            reg_finish(value);
            ack = command_ack_cycle;
            ack_reg = command_release_reg;
            ack_time = command_ack_time;
            wait (core_rises == rises + 1);
            tick(4);
            // An acknowledge after rst_core_n rose means the access was performed after the
            // reset. One while it is low may come only in the reset's first clk_reg cycles,
            // for an access performed before it, which the reset undoes.
            after_reset = ack_time > core_rise_time;
            if (ack >= core_fall && !after_reset && ack_reg > core_fall_reg + 4) begin
                fail($sformatf("core reset %0d cycles into an access: reg_ack rose while rst_core_n was low, %0d clk_reg cycles after it fell",
                               offset, ack_reg - core_fall_reg));
            end
            if (read) begin
                if (!after_reset && value != old_value) begin
                    fail($sformatf("read acknowledged before rst_core_n rose returns %h, expected %h", value, old_value));
                end
                if (after_reset && value != reset_value(target)) begin
                    fail($sformatf("read acknowledged after a core reset %0d cycles in returns %h, expected the reset value %h",
                                   offset, value, reset_value(target)));
                end
            end
            reg_read_task(target, value);
            if (read || !after_reset) begin
                if (value != reset_value(target)) begin
                    fail($sformatf("core reset %0d cycles into an access: %03h reads %h, expected the reset value %h",
                                   offset, target, value, reset_value(target)));
                end
            end else if (value != new_value) begin
                fail($sformatf("core reset %0d cycles into a write acknowledged after rst_core_n rose: %03h reads %h, expected %h",
                               offset, target, value, new_value));
            end
            shadow_write(target, value);
            settle_bounds();
            tick(below(plan_random, 50));
        end

        // request raised in core reset
        $display("cycle %0d: a request raised during a core reset is served after it", cycle);
        for (int offset = 4; offset <= 14; offset += 5) begin
            read = offset == 9;
            target = ADDR_TABLE_RATE + spare[4];
            reg_write_task(target, 32'h0777);
            falls = core_falls;
            rises = core_rises;
            core_hold = 17;
            wait (core_falls == falls + 1);
            tick(offset);
            reg_start(!read, target, 32'h0555);
            wait (port_state == PORT_REQUEST);
            raise = command_raise_cycle;
            reg_finish(value);
            ack = command_ack_cycle;
            if (raise >= core_fall + 4 && ack <= core_rise) begin
                fail($sformatf("acknowledge at cycle %0d for a request raised in core reset, which ends at cycle %0d",
                               ack, core_rise));
            end
            wait (core_rises == rises + 1);
            if (read && value != reset_value(target)) begin
                fail($sformatf("read pending through a core reset returns %h, expected %h", value, reset_value(target)));
            end
            if (!read) shadow_write(target, 32'h0555);
            reg_expect(target, shadow_read(target), "request pending through a core reset");
            settle_bounds();
        end

        // both resets together
        $display("cycle %0d: both resets together, idle and in each cycle of a transfer", cycle);
        for (int offset = 0; offset <= transfer_reg + 2; offset++) begin
            target = ADDR_TABLE_DEPTH + spare[offset % 4];
            reg_write_task(target, 32'h30 + offset);
            falls = reg_falls;
            rises = core_rises;
            if (offset == 0) begin
                both_reset_at = reg_cycle + 1;
            end else begin
                reg_start(1'b1, target, 32'h60 + offset);
                wait (port_state == PORT_REQUEST);
                both_reset_at = command_raise_reg + offset;
                wait (command_done);
                command_valid = 1'b0;
            end
            wait (reg_falls == falls + 1);
            reg_start(1'b0, target, 0);
            reg_finish(value);
            if (value != reset_value(target)) begin
                fail($sformatf("both resets %0d cycles into a write: %03h reads %h, expected the reset value %h",
                               offset, target, value, reset_value(target)));
            end
            if (core_rises != rises + 1) fail("no core reset seen with both resets");
            settle_bounds();
            tick(100 + below(plan_random, 100));
        end

        // test mode
        $display("cycle %0d: test mode, where the reset pins act without synchronizers", cycle);
        @(negedge clk_core);
        test_mode = 1'b1;
        tick(300);
        core_reset(16);
        tick(200);
        falls = reg_falls;
        reg_hold = 5;
        wait (reg_falls == falls + 1);
        reg_expect(ADDR_ID, reset_value(ADDR_ID), "first read after a register reset in test mode");
        tick(200);
        @(negedge clk_core);
        test_mode = 1'b0;
        tick(100);

        traffic_stop();
        close_run();
    endtask

    // ============================================================ directed cases in the bench
    localparam int DIRECTED_SALT = 'h300;
    localparam int SWEEP_DELAYS = 13;

    int          directed_index = 0;
    int          directed_rows = 0;
    int unsigned directed_sequence = 0;

    // Sequence numbers follow the stream, so no case raises a sequence break.
    task automatic directed_start();
        drain(4);
        directed_sequence = shadow_seq_next;
    endtask

    task automatic directed_record(input int table_number, input int row, input int word, input bit batch_end,
                                   output logic [127:0] slot);
        directed_index++;
        slot = make_record(mix_entry(DIRECTED_SALT, directed_index), word, row, table_number,
                           directed_sequence, batch_end, 1'b1, 0);
        directed_sequence++;
    endtask

    // A new row in a given set and bank, repeated only after 512 rows
    function automatic int fresh_row(int set, int bank);
        int high = 'h200 + directed_rows % 'h200;
        directed_rows++;
        return (high << 8) | ((set & 63) << 2) | (bank & 3);
    endfunction

    // Number of the beat at its transfer, counted like beats_accepted
    task automatic send_beat(input logic [127:0] slot0, input logic [127:0] slot1, input int gap, output longint number);
        beat_queue.push_back({slot1, slot0});
        gap_queue.push_back(gap);
        number = beats_accepted + beat_queue.size() + (presenting ? 1 : 0);
    endtask

    task automatic find_route(input int group, input int skip, output int table_number, output int bank);
        int found = 0;
        table_number = -1;
        bank = 0;
        for (int t = 0; t < TABLES && table_number < 0; t++) begin
            for (int b = 0; b < 4 && table_number < 0; b++) begin
                if (route(t, b) != group) continue;
                if (found == skip) begin
                    table_number = t;
                    bank = b;
                end
                found++;
            end
        end
        if (table_number < 0) begin
            fail($sformatf("no table reaches group %0d", group));
            finish_run();
        end
    endtask

    // Two tables that map one bank to one group, so their rows share a set and a port row
    task automatic find_pair(input int group, output int first_table, output int second_table, output int bank);
        first_table = -1;
        second_table = -1;
        bank = 0;
        for (int b = 0; b < 4 && second_table < 0; b++) begin
            for (int t = 0; t < TABLES && second_table < 0; t++) begin
                if (route(t, b) != group) continue;
                for (int u = t + 1; u < TABLES && second_table < 0; u++) begin
                    if (route(u, b) != group) continue;
                    first_table = t;
                    second_table = u;
                    bank = b;
                end
            end
        end
        if (second_table < 0) begin
            fail($sformatf("no two tables share a bank of group %0d", group));
            finish_run();
        end
    endtask

    task automatic watch(int group, int row);
        watch_log.delete();
        watch_group = group;
        watch_row = row;
    endtask

    function automatic longint unsigned written_entry(int copy, int word);
        return watch_log[copy].data[64*word +: 64];
    endfunction

    function automatic longint unsigned entry_of(logic [127:0] slot);
        return slot[63:0];
    endfunction

    // Every record of the case that is the last on its word must be the last written there.
    function automatic void check_case_written(int first_index, string what);
        for (int index = first_index; index < record_group.size(); index++) begin
            int key;
            if (record_group[index] < 0) continue;
            key = word_key(record_group[index], record_row[index], record_word[index]);
            if (last_expected[key] != index) continue;
            if (!last_written.exists(key) || last_written[key] != index) begin
                fail($sformatf("%s: group %0d row %05h word %0d holds record %0d, expected record %0d",
                               what, record_group[index], record_row[index], record_word[index],
                               last_written.exists(key) ? last_written[key] : -1, index));
            end
        end
    endfunction

    function automatic void arm_pulse(int group, longint beat, int delay);
        pulse_group = group;
        pulse_delay = delay;
        pulse_cycle[group] = -1;
        pulse_beat = beat;
    endfunction

    // One notice at the pulse, then a pause, then a notice in every cycle
    task automatic pulse_then_notices(int pause);
        while (pulse_beat >= 0) tick();
        while (cycle < pulse_cycle[pulse_group] + pause) tick();
        set_bubbles(MODE_ON, 256, 0);
    endtask

    // Both staged rows of a group taken by rows of sets 1 and 2, with no notice offered
    task automatic fill_staged_rows(int table_number, int bank);
        logic [127:0] first;
        logic [127:0] second;
        longint beat;
        set_bubbles(MODE_OFF, 0, 0);
        directed_record(table_number, fresh_row(1, bank), 0, 1'b0, first);
        directed_record(table_number, fresh_row(2, bank), 0, 1'b0, second);
        send_beat(first, second, 0, beat);
        wait_sent();
        tick(40);
    endtask

    task automatic set_budget(int table_number, int unsigned rate, int unsigned depth);
        quiesce();
        reg_write_task(ADDR_TABLE_RATE + table_number, rate);
        reg_write_task(ADDR_TABLE_DEPTH + table_number, depth);
    endtask

    // ------------------------------------------------------------ issue tag read racing a merge
    // Row R is open in set 3 behind two staged rows. A second record on R arrives while the one
    // notice frees a staged row, so the issue takes set 3 in some cycle of the second record's merge.
    task automatic issue_race(input int group, input int first_word, input int second_word, input int delay,
                              output int copies);
        int table_number;
        int bank;
        int row;
        int first_index;
        logic [127:0] first;
        logic [127:0] second;
        longint beat;
        string what;

        directed_start();
        first_index = record_group.size();
        find_route(group, 0, table_number, bank);
        row = fresh_row(3, bank);
        what = $sformatf("issue race, group %0d, words %0d then %0d, notice %0d cycles after the second record",
                         group, first_word, second_word, delay);
        fill_staged_rows(table_number, bank);

        watch(group, row);
        directed_record(table_number, row, first_word, 1'b0, first);
        directed_record(table_number, row, second_word, 1'b1, second);
        send_beat(first, '0, 0, beat);
        send_beat(second, '0, 0, beat);
        arm_pulse(group, beat, delay);
        pulse_then_notices(12);
        drain(4);

        copies = watch_log.size();
        if (copies < 1 || copies > 2) begin
            fail($sformatf("%s: row %05h written %0d times, expected once or twice", what, row, copies));
        end else if (written_entry(copies - 1, second_word) != entry_of(second)) begin
            fail($sformatf("%s: last write of row %05h carries %h in word %0d, expected %h",
                           what, row, written_entry(copies - 1, second_word), second_word, entry_of(second)));
        end
        check_case_written(first_index, what);
        watch_group = -1;
    endtask

    // The sweep must see both outcomes, the merge ahead of the issue and behind it, or it
    // never crossed the cycles in which the two meet.
    task automatic sweep_issue_race(int first_word, int second_word);
        int sweep_groups [2];
        int copies;
        sweep_groups[0] = 0;
        sweep_groups[1] = groups / 2;
        foreach (sweep_groups[i]) begin
            string outcome = "";
            bit merged = 1'b0;
            bit reopened = 1'b0;
            for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
                issue_race(sweep_groups[i], first_word, second_word, delay, copies);
                outcome = {outcome, $sformatf("%0d", copies)};
                if (copies == 1) merged = 1'b1;
                if (copies == 2) reopened = 1'b1;
            end
            $display("issue race, group %0d, words %0d then %0d: writes of the row for notice delays 0 to %0d: %s",
                     sweep_groups[i], first_word, second_word, SWEEP_DELAYS - 1, outcome);
            if (!merged || !reopened) begin
                fail($sformatf("issue race, group %0d: the delay sweep never crossed the merge (writes %s)",
                               sweep_groups[i], outcome));
            end
        end
    endtask

    // ------------------------------------------------------------ issue tag read racing a merge's tag read
    // Rows Q, R and T open in sets 4, 3 and 5 behind two staged rows, and a record on R follows
    // T's opener in the same beat. R is then neither cached nor the oldest set, so the record reads
    // R's tag word. The twin case opens no T and sends a hit on R in its place, so the same record
    // merges from the cached tag in the same cycle. Notices then start in every cycle, both staged
    // rows leave in consecutive cycles, and the issue takes Q and then R one cycle after each.
    task automatic hold_race(input int group, input bit cached, input int delay, output int copies,
                             output bit together);
        int table_number;
        int bank;
        int row;
        int first_index;
        logic [127:0] oldest;
        logic [127:0] opener;
        logic [127:0] third;
        logic [127:0] last;
        longint beat;
        string what;

        directed_start();
        first_index = record_group.size();
        find_route(group, 0, table_number, bank);
        what = $sformatf("hold race, group %0d, %s, notices from %0d cycles after the last record",
                         group, cached ? "hit on R" : "T opened", delay);
        fill_staged_rows(table_number, bank);

        row = fresh_row(3, bank);
        watch(group, row);
        directed_record(table_number, fresh_row(4, bank), 0, 1'b0, oldest);
        directed_record(table_number, row, 0, 1'b0, opener);
        if (cached) begin
            directed_record(table_number, row, 2, 1'b0, third);
        end else begin
            directed_record(table_number, fresh_row(5, bank), 0, 1'b0, third);
        end
        directed_record(table_number, row, 1, 1'b1, last);
        send_beat(oldest, opener, 0, beat);
        send_beat(third, last, 0, beat);
        while (beats_accepted < beat) tick();
        tick(delay);
        set_bubbles(MODE_ON, 256, 0);
        drain(4);

        // With the hit, the issue can take R after each of its three records
        copies = watch_log.size();
        together = 1'b0;
        if (copies < 1 || copies > (cached ? 3 : 2)) begin
            fail($sformatf("%s: row %05h written %0d times, expected 1 to %0d", what, row, copies, cached ? 3 : 2));
        end else if (written_entry(copies - 1, 1) != entry_of(last)) begin
            fail($sformatf("%s: last write of row %05h carries %h in word 1, expected %h",
                           what, row, written_entry(copies - 1, 1), entry_of(last)));
        end else begin
            together = watch_log[copies - 1].words[0] && written_entry(copies - 1, 0) == entry_of(opener);
        end
        check_case_written(first_index, what);
        watch_group = -1;
    endtask

    // By rule 5 a merge that has read its tag word finishes ahead of the issue, so the record on R
    // joins R's first copy exactly when it does so after a hit, at every delay. The sweep must also
    // see both outcomes, or it never crossed the cycles in which the issue meets the merge.
    task automatic sweep_hold_race(int group);
        string outcome = "";
        string twin = "";
        bit merged = 1'b0;
        bit reopened = 1'b0;
        for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
            int copies;
            int twin_copies;
            bit together;
            bit twin_together;
            hold_race(group, 1'b0, delay, copies, together);
            hold_race(group, 1'b1, delay, twin_copies, twin_together);
            outcome = {outcome, $sformatf("%0d", copies)};
            twin = {twin, $sformatf("%0d", twin_copies)};
            if (together) merged = 1'b1;
            if (!together) reopened = 1'b1;
            if (together != twin_together) begin
                fail($sformatf("hold race, group %0d, notices from %0d cycles after the last record: the record on R %s R's first copy after a tag read, %s it after a hit",
                               group, delay, together ? "joined" : "missed", twin_together ? "joined" : "missed"));
            end
        end
        $display("hold race, group %0d: writes of R for notice delays 0 to %0d: %s after a tag read, %s after a hit",
                 group, SWEEP_DELAYS - 1, outcome, twin);
        if (!merged || !reopened) begin
            fail($sformatf("hold race, group %0d: the delay sweep never crossed the merge (writes %s)", group, outcome));
        end
    endtask

    // ------------------------------------------------------------ pending tag word bypass
    task automatic tag_bypass(int group, int gap);
        int table_number;
        int bank;
        int row;
        int first_index;
        logic [127:0] opener;
        logic [127:0] slot0;
        logic [127:0] slot1;
        longint beat;
        string what;

        directed_start();
        first_index = record_group.size();
        find_route(group, 1, table_number, bank);
        row = fresh_row(3, bank);
        what = $sformatf("tag bypass, group %0d, gap %0d", group, gap);
        fill_staged_rows(table_number, bank);

        watch(group, row);
        directed_record(table_number, row, 1, 1'b0, opener);
        directed_record(table_number, row, 0, 1'b0, slot0);
        directed_record(table_number, row, 1, 1'b1, slot1);
        send_beat(opener, '0, 0, beat);
        send_beat(slot0, slot1, gap, beat);
        wait_sent();
        tick(30);
        set_bubbles(MODE_ON, 256, 0);
        drain(4);

        if (watch_log.size() != 1) begin
            fail($sformatf("%s: open row %05h written %0d times, expected once", what, row, watch_log.size()));
        end else if (watch_log[0].words != 4'b0011 || written_entry(0, 0) != entry_of(slot0)
                     || written_entry(0, 1) != entry_of(slot1)) begin
            fail($sformatf("%s: row %05h written with words %b, word 0 %h, word 1 %h, expected 0011, %h, %h",
                           what, row, watch_log[0].words, written_entry(0, 0), written_entry(0, 1),
                           entry_of(slot0), entry_of(slot1)));
        end
        check_case_written(first_index, what);
        watch_group = -1;
    endtask

    // ------------------------------------------------------------ missed record racing the issue
    task automatic missed_record_race(int group, int delay);
        int first_table;
        int second_table;
        int bank;
        int row;
        int first_index;
        longint last_cycle;
        logic [127:0] first;
        logic [127:0] second;
        longint beat;
        string what;

        directed_start();
        first_index = record_group.size();
        find_pair(group, first_table, second_table, bank);
        row = fresh_row(3, bank);
        what = $sformatf("missed record, group %0d, tables %0d and %0d, notice %0d cycles after the second record",
                         group, first_table, second_table, delay);
        fill_staged_rows(first_table, bank);

        watch(group, row);
        directed_record(first_table, row, 0, 1'b0, first);
        directed_record(second_table, row, 0, 1'b1, second);
        send_beat(first, '0, 0, beat);
        send_beat(second, '0, 0, beat);
        arm_pulse(group, beat, delay);
        pulse_then_notices(12);

        last_cycle = record_cycle[record_of_entry[entry_of(second)]];
        while (expected_cpl.size() != 0 && cycle <= last_cycle + 200) tick();
        if (expected_cpl.size() != 0) begin
            fail($sformatf("%s: batch not complete 200 cycles after its last record (cycle %0d), %0d writes of row %05h",
                           what, last_cycle, watch_log.size(), row));
            finish_run();
        end
        drain(4);

        if (watch_log.size() != 2) begin
            fail($sformatf("%s: row %05h written %0d times, expected twice", what, row, watch_log.size()));
        end else if (written_entry(0, 0) != entry_of(first) || written_entry(1, 0) != entry_of(second)
                     || watch_log[0].words != 4'b0001 || watch_log[1].words != 4'b0001) begin
            fail($sformatf("%s: row %05h written with %h then %h, expected table %0d's %h then table %0d's %h",
                           what, row, written_entry(0, 0), written_entry(1, 0),
                           first_table, entry_of(first), second_table, entry_of(second)));
        end
        check_case_written(first_index, what);
        watch_group = -1;
    endtask

    // ------------------------------------------------------------ staging order under a throttled table
    task automatic staging_order(int group);
        int first_table;
        int second_table;
        int bank;
        int row;
        int first_index;
        longint emptied;
        logic [127:0] emptying;
        logic [127:0] first;
        logic [127:0] second;
        logic [127:0] third;
        longint beat;
        string what;

        find_pair(group, first_table, second_table, bank);
        what = $sformatf("staging order, group %0d, table %0d throttled, table %0d open", group, first_table, second_table);
        set_budget(first_table, 32'h0001, 1);
        set_budget(second_table, 32'h0100, 8);
        tick(SETTLE_CYCLES + 20);
        set_bubbles(MODE_ON, 256, 0);

        // the throttled table's one token spent on another row
        directed_start();
        first_index = record_group.size();
        row = fresh_row(5, bank);
        watch(group, row);
        directed_record(first_table, row, 2, 1'b1, emptying);
        send_beat(emptying, '0, 0, beat);
        drain(4);
        emptied = watch_log.size() != 0 ? watch_log[0].cycle : cycle;

        row = fresh_row(6, bank);
        watch(group, row);
        directed_record(first_table, row, 1, 1'b0, first);
        directed_record(second_table, row, 0, 1'b0, second);
        directed_record(second_table, row, 1, 1'b1, third);
        send_beat(first, second, 0, beat);
        send_beat(third, '0, 0, beat);
        drain(4);

        // B's two records may leave in one copy or two, since the issue can take B's row between them
        if (watch_log.size() < 2 || watch_log.size() > 3) begin
            fail($sformatf("%s: row %05h written %0d times, expected A's copy and then one or two of B's",
                           what, row, watch_log.size()));
        end else begin
            logic [3:0] later_words = '0;
            if (watch_log[0].words != 4'b0010 || written_entry(0, 1) != entry_of(first)) begin
                fail($sformatf("%s: first write of row %05h has words %b and word 1 %h, expected 0010 and %h",
                               what, row, watch_log[0].words, written_entry(0, 1), entry_of(first)));
            end
            for (int i = 1; i < watch_log.size(); i++) begin
                if ((watch_log[i].words & 4'b1100) != 0
                    || (watch_log[i].words[0] && written_entry(i, 0) != entry_of(second))
                    || (watch_log[i].words[1] && written_entry(i, 1) != entry_of(third))) begin
                    fail($sformatf("%s: write %0d of row %05h has words %b, %h, %h, expected table %0d's %h and %h",
                                   what, i, row, watch_log[i].words, written_entry(i, 0), written_entry(i, 1),
                                   second_table, entry_of(second), entry_of(third)));
                end
                later_words |= watch_log[i].words;
            end
            if (later_words != 4'b0011) begin
                fail($sformatf("%s: table %0d's copies of row %05h carry words %b, expected 0011",
                               what, second_table, row, later_words));
            end
            // one token of the throttled table takes 256 cycles once its last permit is used
            if (watch_log[0].cycle < emptied + 200) begin
                fail($sformatf("%s: row %05h written in cycle %0d, only %0d cycles after the throttled table's token was spent",
                               what, row, watch_log[0].cycle, watch_log[0].cycle - emptied));
            end
        end
        foreach (watch_log[i]) begin
            $display("%s: write %0d of the row in cycle %0d with words %b, %0d cycles after the token was spent",
                     what, i, watch_log[i].cycle, watch_log[i].words, watch_log[i].cycle - emptied);
        end
        check_case_written(first_index, what);
        watch_group = -1;
        set_budget(first_table, 32'h0100, 8);
    endtask

    // ------------------------------------------------------------ newer copy of a row behind an older one
    // Both copies are of one table, whose empty bucket gains a token every 128 cycles.
    task automatic newer_copy(input int group, input int table_number, input int bank, input int gap,
                              output int copies);
        int row;
        int first_index;
        logic [127:0] emptying;
        logic [127:0] older;
        logic [127:0] newer;
        longint beat;
        string what;

        what = $sformatf("newer copy, group %0d, table %0d, second record %0d cycles after the first",
                         group, table_number, gap);
        directed_start();
        first_index = record_group.size();
        directed_record(table_number, fresh_row(7, bank), 3, 1'b1, emptying);
        send_beat(emptying, '0, 0, beat);
        drain(2);

        row = fresh_row(8, bank);
        watch(group, row);
        directed_record(table_number, row, 0, 1'b0, older);
        directed_record(table_number, row, 0, 1'b1, newer);
        send_beat(older, '0, 0, beat);
        send_beat(newer, '0, gap, beat);
        drain(4);

        copies = watch_log.size();
        if (copies == 2) begin
            if (written_entry(0, 0) != entry_of(older) || written_entry(1, 0) != entry_of(newer)) begin
                fail($sformatf("%s: row %05h written with %h then %h, expected %h then %h", what, row,
                               written_entry(0, 0), written_entry(1, 0), entry_of(older), entry_of(newer)));
            end
        end else if (copies == 1) begin
            if (written_entry(0, 0) != entry_of(newer)) begin
                fail($sformatf("%s: row %05h written once with %h, expected %h", what, row,
                               written_entry(0, 0), entry_of(newer)));
            end
        end else begin
            fail($sformatf("%s: row %05h written %0d times, expected once or twice", what, row, copies));
        end
        check_case_written(first_index, what);
        watch_group = -1;
    endtask

    task automatic sweep_newer_copy(int group);
        int table_number;
        int bank;
        int copies;
        string outcome = "";
        bit reopened = 1'b0;
        find_route(group, 2, table_number, bank);
        set_budget(table_number, 32'h0002, 1);
        tick(SETTLE_CYCLES + 20);
        set_bubbles(MODE_ON, 256, 0);
        for (int gap = 0; gap <= 40; gap += (gap < 16 ? 1 : 8)) begin
            newer_copy(group, table_number, bank, gap, copies);
            outcome = {outcome, $sformatf("%0d", copies)};
            if (copies == 2) reopened = 1'b1;
        end
        $display("newer copy, group %0d: writes of the row for gaps 0 to 16, 24, 32 and 40: %s", group, outcome);
        if (!reopened) fail($sformatf("newer copy, group %0d: no gap staged the row twice (writes %s)", group, outcome));
        set_budget(table_number, 32'h0100, 8);
    endtask

    task automatic merge_directed();
        $display("cycle %0d: issue tag read racing a merge on the set", cycle);
        sweep_issue_race(1, 0);
        sweep_issue_race(1, 1);
        sweep_issue_race(0, 1);

        $display("cycle %0d: issue tag read racing a merge's own tag read", cycle);
        for (int g = 0; g < groups; g++) sweep_hold_race(g);

        $display("cycle %0d: pending tag word bypassed within one beat", cycle);
        for (int gap = 0; gap < 4; gap++) begin
            tag_bypass(0, gap);
            tag_bypass(groups - 1, gap);
        end

        $display("cycle %0d: missed record racing the issue", cycle);
        for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
            missed_record_race(0, delay);
            missed_record_race(groups / 2, delay);
        end

        $display("cycle %0d: staging order with a throttled table", cycle);
        staging_order(groups - 1);
        staging_order(0);

        $display("cycle %0d: newer copy of a row while both permits wait", cycle);
        sweep_newer_copy(groups / 2);
    endtask

    // ------------------------------------------------------------ held permits and the window bound
    // A table of its own for every group
    task automatic own_tables(output int table_number [MAX_GROUPS], output int bank [MAX_GROUPS]);
        for (int g = 0; g < MAX_GROUPS; g++) begin
            table_number[g] = -1;
            bank[g] = 0;
        end
        for (int g = 0; g < groups; g++) begin
            for (int skip = 0; table_number[g] < 0; skip++) begin
                bit used = 1'b0;
                find_route(g, skip, table_number[g], bank[g]);
                for (int other = 0; other < g; other++) if (table_number[other] == table_number[g]) used = 1'b1;
                if (used) table_number[g] = -1;
            end
        end
    endtask

    task automatic held_permit_burst();
        int table_number [MAX_GROUPS];
        int bank [MAX_GROUPS];
        int first_index;
        longint settled_from;
        longint beat;
        logic [127:0] slot0;
        logic [127:0] slot1;
        string summary;

        $display("cycle %0d: permits held while notices are withheld, then a notice in every cycle", cycle);
        directed_start();
        own_tables(table_number, bank);
        quiesce();
        reg_write_task(ADDR_GLOBAL_DEPTH, 4);
        reg_write_task(ADDR_GLOBAL_RATE, 32'h0010);
        for (int g = 0; g < groups; g++) begin
            reg_write_task(ADDR_TABLE_RATE + table_number[g], 32'h0100);
            reg_write_task(ADDR_TABLE_DEPTH + table_number[g], 16);
        end
        settled_from = cycle;

        set_bubbles(MODE_OFF, 0, 0);
        first_index = record_group.size();
        for (int turn = 0; turn < 6; turn++) begin
            for (int g = 0; g < groups; g += 2) begin
                int h = g + 1 < groups ? g + 1 : 0;
                bit last = turn == 5 && g + 2 >= groups;
                directed_record(table_number[g], fresh_row(10 + turn, bank[g]), turn % 4, 1'b0, slot0);
                directed_record(table_number[h], fresh_row(20 + turn, bank[h]), turn % 4, last, slot1);
                send_beat(slot0, slot1, 0, beat);
            end
        end
        wait_sent();
        while (cycle < settled_from + SETTLE_CYCLES + 20) tick();

        burst_writes.delete();
        burst_active = 1'b1;
        set_bubbles(MODE_ON, 256, 0);
        drain(4);
        burst_active = 1'b0;

        summary = "";
        for (int window = 1; window <= 64; window++) begin
            int bound = 4 + (16 * window + 255) / 256;
            int worst = 0;
            int worst_start = 0;
            for (int start = 0; start + window <= burst_writes.size(); start++) begin
                int sum = 0;
                for (int i = start; i < start + window; i++) sum += burst_writes[i];
                if (sum > worst) begin
                    worst = sum;
                    worst_start = start;
                end
            end
            if (worst > bound) begin
                fail($sformatf("held permits: %0d writes in %0d cycles from cycle %0d after the notices returned, bound %0d",
                               worst, window, worst_start, bound));
            end
            if (window == 1 || window == 4 || window == 16 || window == 17 || window == 64) begin
                summary = {summary, $sformatf(" %0d in %0d (bound %0d)", worst, window, bound)};
            end
        end
        $display("held permits: %0d rows written over %0d cycles after the notices returned, at most%s",
                 6 * groups, burst_writes.size(), summary);
        check_case_written(first_index, "held permits");

        quiesce();
        reg_write_task(ADDR_GLOBAL_RATE, 32'h0400);
        reg_write_task(ADDR_GLOBAL_DEPTH, 32'h20);
    endtask

    // ------------------------------------------------------------ depth lowered under held permits
    localparam int HELD_ROWS = 20;
    localparam int HELD_STOP = 200;
    localparam int HELD_SPAN = 512;
    localparam int HELD_RATE = 'h20;

    // Writes of a bucket in cycles first to last, both included, within the last 1024 cycles
    function automatic longint bucket_writes(int bucket, longint first, longint last);
        return bucket_history[bucket][last % HISTORY] - bucket_history[bucket][(first - 1) % HISTORY];
    endfunction

    function automatic longint token_share(int unsigned rate, longint window);
        return (longint'(rate) * window + 255) / 256;
    endfunction

    // Every group holds two permits with no notice, then the depth of the global bucket, or of
    // one table on four groups, drops to low_depth below those permits and rises again. The
    // level is clamped to zero while the permits outnumber the depth, so from the notices'
    // return the writes stay within the held permits plus the refill at the rate. From the
    // rise the writes stay within the lowered depth plus the refill. Rows still wait 300
    // cycles after the rise, where the bench's own window bound takes over.
    task automatic depth_under_permits(bit table_case, int unsigned low_depth);
        int table_number [MAX_GROUPS];
        int bank [MAX_GROUPS];
        int row [MAX_GROUPS][HELD_ROWS];
        bit carries [MAX_GROUPS];
        int slowed = -1;
        int bucket;
        int address;
        int unsigned depth;
        int held = 0;
        longint waiting;
        int first_index;
        int row_base [MAX_GROUPS][2];
        longint write_base [MAX_GROUPS];
        longint bucket_base;
        longint reopened;
        longint restored;
        longint settled_from;
        longint settled_base;
        longint last;
        longint deadline;
        longint writes;
        logic [127:0] slots [$];
        logic [127:0] record;
        string what;

        directed_start();
        first_index = record_group.size();
        own_tables(table_number, bank);
        for (int g = 0; g < MAX_GROUPS; g++) carries[g] = g < groups && !table_case;

        // one table whose four banks reach four groups
        if (table_case) begin
            for (int t = 0; t < TABLES && slowed < 0; t++) begin
                bit distinct = 1'b1;
                for (int b = 0; b < 4; b++) begin
                    if (route(t, b) < 0) distinct = 1'b0;
                    for (int other = 0; other < b; other++) if (route(t, b) == route(t, other)) distinct = 1'b0;
                end
                if (distinct) slowed = t;
            end
            if (slowed < 0) begin
                fail("no table reaches four groups");
                finish_run();
            end
            for (int b = 0; b < 4; b++) begin
                table_number[route(slowed, b)] = slowed;
                bank[route(slowed, b)] = b;
                carries[route(slowed, b)] = 1'b1;
            end
        end
        for (int g = 0; g < groups; g++) held += carries[g] ? 2 : 0;

        // budgets, then full buckets
        quiesce();
        if (table_case) begin
            bucket = slowed;
            address = ADDR_TABLE_DEPTH + slowed;
            depth = 16;
            reg_write_task(ADDR_GLOBAL_RATE, 32'h0400);
            reg_write_task(ADDR_GLOBAL_DEPTH, 32'h20);
            for (int g = 0; g < groups; g++) begin
                if (carries[g]) continue;
                reg_write_task(ADDR_TABLE_RATE + table_number[g], 32'h0100);
                reg_write_task(ADDR_TABLE_DEPTH + table_number[g], 16);
            end
            reg_write_task(ADDR_TABLE_RATE + slowed, HELD_RATE);
            reg_write_task(ADDR_TABLE_DEPTH + slowed, depth);
            what = $sformatf("table %0d depth %0d lowered to %0d under %0d held permits", slowed, depth, low_depth, held);
        end else begin
            bucket = GLOBAL_BUCKET;
            address = ADDR_GLOBAL_DEPTH;
            depth = 32;
            for (int g = 0; g < groups; g++) begin
                reg_write_task(ADDR_TABLE_RATE + table_number[g], 32'h0100);
                reg_write_task(ADDR_TABLE_DEPTH + table_number[g], 16);
            end
            reg_write_task(ADDR_GLOBAL_RATE, HELD_RATE);
            reg_write_task(ADDR_GLOBAL_DEPTH, depth);
            what = $sformatf("global depth %0d lowered to %0d under %0d held permits", depth, low_depth, held);
        end
        $display("cycle %0d: %s", cycle, what);
        set_bubbles(MODE_OFF, 0, 0);
        tick(SETTLE_CYCLES + 20);

        // rows of every group, the first two staged with their permits
        for (int i = 0; i < HELD_ROWS; i++) begin
            for (int g = 0; g < groups; g++) begin
                row[g][i] = fresh_row(30 + i, bank[g]);
                directed_record(table_number[g], row[g][i], i % 4, i == HELD_ROWS - 1 && g == groups - 1, record);
                slots.push_back(record);
            end
        end
        send_slots(slots);
        wait_sent();
        tick(60);

        for (int g = 0; g < groups; g++) begin
            write_base[g] = group_writes[g];
            for (int i = 0; i < 2; i++) begin
                int key = (g << 20) | row[g][i];
                row_base[g][i] = row_writes.exists(key) ? row_writes[key] : 0;
            end
        end
        reg_write_task(address, low_depth);
        bucket_base = bucket_total[bucket];
        set_bubbles(MODE_ON, 256, 0);
        reopened = cycle - 1;

        // rows that hold their permits leave at the first notices
        tick(8);
        for (int g = 0; g < groups; g++) begin
            if (!carries[g]) continue;
            for (int i = 0; i < 2; i++) begin
                int key = (g << 20) | row[g][i];
                int count = row_writes.exists(key) ? row_writes[key] : 0;
                if (count != row_base[g][i] + 1) begin
                    fail($sformatf("%s: group %0d wrote its staged row %05h %0d times in 8 cycles of notices, expected once",
                                   what, g, row[g][i], count - row_base[g][i]));
                end
            end
        end

        // while lowered
        while (cycle < reopened + HELD_STOP + 2) tick();
        last = reopened + HELD_STOP - 1;
        writes = bucket_total[bucket] - bucket_base;
        if (low_depth == 0) begin
            if (writes != held) begin
                fail($sformatf("%s: %0d writes in %0d cycles at depth 0, the held permits allow exactly %0d",
                               what, writes, HELD_STOP, held));
            end
            for (int g = 0; g < groups; g++) begin
                if (carries[g] && group_writes[g] - write_base[g] != 2) begin
                    fail($sformatf("%s: group %0d wrote %0d rows at depth 0, expected its 2 granted rows",
                                   what, g, group_writes[g] - write_base[g]));
                end
            end
        end else begin
            for (longint c = reopened; c <= last; c++) begin
                longint sum = bucket_writes(bucket, reopened, c);
                if (sum > held + token_share(HELD_RATE, c - reopened + 1)) begin
                    fail($sformatf("%s: %0d writes in the first %0d cycles of notices, bound %0d (held permits and refill from zero)",
                                   what, sum, c - reopened + 1, held + token_share(HELD_RATE, c - reopened + 1)));
                    break;
                end
            end
            if (writes <= held) begin
                fail($sformatf("%s: no row beyond the held permits written in %0d cycles at depth %0d",
                               what, HELD_STOP, low_depth));
            end
        end
        for (int g = 0; g < groups; g++) begin
            if (!carries[g] && group_writes[g] - write_base[g] != HELD_ROWS) begin
                fail($sformatf("%s: group %0d of table %0d wrote %0d of its %0d rows while table %0d was lowered",
                               what, g, table_number[g], group_writes[g] - write_base[g], HELD_ROWS, slowed));
            end
        end
        $display("%s: %0d writes in %0d cycles of notices at depth %0d", what, writes, HELD_STOP, low_depth);

        // raised again
        waiting = held / 2 * HELD_ROWS - (bucket_total[bucket] - bucket_base);
        reg_write_task(address, depth);
        restored = command_raise_cycle;
        settled_from = bound_valid_from;
        bucket_base = bucket_total[bucket];
        while (cycle < restored + HELD_SPAN + 2) tick();
        last = restored + HELD_SPAN - 1;
        for (longint c = restored; c <= last; c++) begin
            longint sum = bucket_writes(bucket, restored, c);
            if (sum > low_depth + token_share(HELD_RATE, c - restored + 1)) begin
                fail($sformatf("%s: %0d writes in %0d cycles from the depth's rise, bound %0d (lowered depth and refill)",
                               what, sum, c - restored + 1, low_depth + token_share(HELD_RATE, c - restored + 1)));
                break;
            end
        end
        writes = bucket_total[bucket] - bucket_base;
        if (writes == 0 && waiting > 0) begin
            fail($sformatf("%s: %0d rows waited at the depth's rise, and none was written in the next %0d cycles",
                           what, waiting, HELD_SPAN));
        end

        // every row left, and the window bound saw rows after the settling time
        settled_base = bucket_history[bucket][(settled_from - 1) % HISTORY];
        deadline = cycle + 2000;
        while (expected_cpl.size() != 0 && cycle < deadline) tick();
        if (expected_cpl.size() != 0) begin
            fail($sformatf("%s: batch not complete 2000 cycles after the depth rose", what));
            finish_run();
        end
        drain(4);
        check_case_written(first_index, what);
        if (bucket_total[bucket] == settled_base) begin
            fail($sformatf("%s: no write after cycle %0d, so the window bound at depth %0d went unchecked",
                           what, settled_from, depth));
        end
        $display("%s: %0d writes in %0d cycles after the depth rose, %0d under the window bound, all rows written",
                 what, writes, HELD_SPAN, bucket_total[bucket] - settled_base);

        // budgets back to their reset values
        quiesce();
        reg_write_task(ADDR_GLOBAL_RATE, 32'h0400);
        reg_write_task(ADDR_GLOBAL_DEPTH, 32'h20);
        for (int g = 0; g < groups; g++) begin
            reg_write_task(ADDR_TABLE_RATE + table_number[g], 32'h0100);
            reg_write_task(ADDR_TABLE_DEPTH + table_number[g], 8);
        end
    endtask

    // ------------------------------------------------------------ record count saturation
    // One batch of 2^20 + 2 records, every one dropped at ingest, so the groups stay idle
    // while its count passes 2^20 - 1.
    task automatic count_saturation();
        longint start;
        directed_start();
        quiesce();
        reg_write_task(ADDR_TABLE_ENABLE, ~(32'h1 << dropped_table));
        dropped_sequence = shadow_seq_next;
        dropped_index = 0;
        start = cycle;
        $display("cycle %0d: one batch of %0d records to disabled table %0d", cycle, SATURATION_RECORDS, dropped_table);
        source = SOURCE_DROPPED;
        while (dropped_index < SATURATION_RECORDS || beat_queue.size() != 0 || presenting) tick();
        source = SOURCE_QUEUE;

        // the bench's own count saturates as well
        if (expected_cpl.size() != 1 || expected_cpl[0][51:32] != 20'hFFFFF || !expected_cpl[0][57]) begin
            fail($sformatf("long batch: bench expects completion %h, not a saturated count with the disabled-table flag",
                           expected_cpl.size() != 0 ? expected_cpl[0] : 64'h0));
        end
        drain(4);
        $display("long batch complete after %0d cycles", cycle - start);
        quiesce();
        reg_write_task(ADDR_TABLE_ENABLE, 32'hFFFF_FFFF);
    endtask

    // ------------------------------------------------------------ a group that sees only markers
    task automatic idle_group(int idle);
        int first_index;
        int other = (idle + 1) % groups;
        int table_number [MAX_GROUPS];
        int bank [MAX_GROUPS];
        longint beat;
        longint limit;
        longint accepted;
        longint stalled_since;
        logic [127:0] slot [$];

        $display("cycle %0d: group %0d sees only batch markers, then records again", cycle, idle);
        directed_start();
        first_index = record_group.size();
        for (int g = 0; g < groups; g++) find_route(g, 3, table_number[g], bank[g]);

        // batches with no record for the idle group, some right after its last row
        for (int batch = 0; batch < 24; batch++) begin
            logic [127:0] record;
            slot.delete();
            if (batch % 6 == 5) begin
                directed_record(table_number[idle], fresh_row(batch, bank[idle]), batch % 4, 1'b0, record);
                slot.push_back(record);
            end
            for (int g = 0; g < groups; g++) begin
                if (g == idle) continue;
                directed_record(table_number[g], fresh_row(batch, bank[g]), batch % 4, 1'b0, record);
                slot.push_back(record);
            end
            slot[slot.size() - 1][126] = 1'b1;
            if (slot.size() % 2 != 0) slot.push_back('0);
            for (int i = 0; i < slot.size(); i += 2) send_beat(slot[i], slot[i + 1], i == 0 ? (batch * 5) % 23 : 0, beat);
        end
        wait_sent();
        drain(4);

        // batch ends back to back, two in a beat
        for (int i = 0; i < 8; i++) begin
            logic [127:0] first;
            logic [127:0] second;
            directed_record(table_number[other], fresh_row(40 + i, bank[other]), 0, 1'b1, first);
            directed_record(table_number[other], fresh_row(50 + i, bank[other]), 1, 1'b1, second);
            send_beat(first, second, 0, beat);
        end
        drain(4);
        tick(40);

        // records again, more than its input FIFO and reorder buffer hold while it gets no notice
        set_bubbles(MODE_OFF, 0, 1 << idle);
        for (int i = 0; i < 480; i += 2) begin
            logic [127:0] first;
            logic [127:0] second;
            directed_record(table_number[idle], fresh_row(i, bank[idle]), i % 4, 1'b0, first);
            directed_record(table_number[idle], fresh_row(i + 1, bank[idle]), (i + 1) % 4, (i + 2) % 120 == 0, second);
            send_beat(first, second, 0, beat);
        end
        // the group holds far fewer than 480 records, so ingest must stop taking beats
        limit = cycle + 4000;
        accepted = beats_accepted;
        stalled_since = cycle;
        while (cycle < limit && cycle < stalled_since + 200) begin
            tick();
            if (beats_accepted != accepted) begin
                accepted = beats_accepted;
                stalled_since = cycle;
            end
        end
        if (cycle < stalled_since + 200 || beat_queue.size() == 0 || in_ready) begin
            fail($sformatf("group %0d without notices: ingest still takes beats with %0d of 240 left", idle, beat_queue.size()));
        end
        set_bubbles(MODE_ON, 256, 1 << idle);
        limit = cycle + 4000;
        while ((beat_queue.size() != 0 || presenting) && cycle < limit) tick();
        if (beat_queue.size() != 0 || presenting) begin
            fail($sformatf("group %0d: %0d beats still wait 4000 cycles after its notices returned", idle, beat_queue.size()));
            finish_run();
        end
        drain(4);
        check_case_written(first_index, $sformatf("group %0d after markers only", idle));
    endtask

    // ============================================================ run: sweep
    function automatic int sweep_row(int high, int set, int bank);
        return (high << 8) | ((set & 63) << 2) | (bank & 3);
    endfunction

    task automatic send_slots(ref logic [127:0] slots [$]);
        longint beat;
        if (slots.size() % 2 != 0) slots.push_back('0);
        for (int i = 0; i < slots.size(); i += 2) send_beat(slots[i], slots[i + 1], 0, beat);
        slots.delete();
    endtask

    // Two records on one new row in one beat, on every set of every group. The second
    // record reaches the merge while the issue takes the set, so it must wait for the
    // set to close and open it anew.
    task automatic sweep_races();
        int table_number [MAX_GROUPS];
        int bank [MAX_GROUPS];
        int first_index;
        longint beat;
        logic [127:0] first;
        logic [127:0] second;

        $display("cycle %0d: every set of every group, a second record while the issue takes the set", cycle);
        directed_start();
        first_index = record_group.size();
        for (int g = 0; g < groups; g++) find_route(g, 0, table_number[g], bank[g]);
        set_bubbles(MODE_ON, 256, 0);
        for (int set = 0; set < 64; set++) begin
            for (int g = 0; g < groups; g++) begin
                int row = sweep_row('h102, set, bank[g]);
                directed_record(table_number[g], row, 0, 1'b0, first);
                directed_record(table_number[g], row, 1 + set % 3, g == groups - 1, second);
                send_beat(first, second, 3, beat);
            end
        end
        drain(4);
        check_case_written(first_index, "set sweep under issue");
    endtask

    // With no notice both staged rows wait, so every later set stays open and not busy.
    // A hit on such a set must merge into its row, and a miss must wait for the set to
    // close, so each first row leaves in exactly one write that carries both words.
    task automatic sweep_stalled();
        int table_number [MAX_GROUPS];
        int bank [MAX_GROUPS];
        int first_index;
        logic [127:0] slots [$];
        logic [127:0] record;

        $display("cycle %0d: every set of every group opened, hit and missed with no notice", cycle);
        directed_start();
        first_index = record_group.size();
        for (int g = 0; g < groups; g++) find_route(g, 1, table_number[g], bank[g]);
        row_writes.delete();
        set_bubbles(MODE_OFF, 0, 0);

        // sets 0 and 1 fill the staged rows, set 2 is the oldest in the age queue
        for (int set = 0; set < 64; set++) begin
            for (int g = 0; g < groups; g++) begin
                directed_record(table_number[g], sweep_row('h100, set, bank[g]), 0, 1'b0, record);
                slots.push_back(record);
            end
        end
        send_slots(slots);
        wait_sent();
        tick(100);

        // hits behind the oldest set
        for (int set = 3; set < 64; set++) begin
            for (int g = 0; g < groups; g++) begin
                directed_record(table_number[g], sweep_row('h100, set, bank[g]), 1, 1'b0, record);
                slots.push_back(record);
            end
        end
        send_slots(slots);
        wait_sent();
        tick(300);

        // misses on every set
        for (int set = 0; set < 64; set++) begin
            for (int g = 0; g < groups; g++) begin
                directed_record(table_number[g], sweep_row('h101, set, bank[g]), 2, set == 63 && g == groups - 1, record);
                slots.push_back(record);
            end
        end
        send_slots(slots);
        wait_sent();
        tick(100);

        set_bubbles(MODE_ON, 256, 0);
        drain(4);
        for (int g = 0; g < groups; g++) begin
            for (int set = 0; set < 64; set++) begin
                int key = (g << 20) | sweep_row('h100, set, bank[g]);
                if (!row_writes.exists(key) || row_writes[key] != 1) begin
                    fail($sformatf("stalled sweep, group %0d set %0d: row %05h written %0d times, expected once",
                                   g, set, sweep_row('h100, set, bank[g]), row_writes.exists(key) ? row_writes[key] : 0));
                end
            end
        end
        check_case_written(first_index, "stalled set sweep");
    endtask

    // A row with nothing behind it in the stream is issued and written at once, since
    // an open set keeps its group running. It never waits for a later record or marker.
    task automatic sweep_lone_rows();
        int table_number;
        int bank;
        int row;
        int first_index;
        longint beat;
        longint deadline;
        logic [127:0] record;

        $display("cycle %0d: one record alone in each group, written before anything follows", cycle);
        set_bubbles(MODE_ON, 256, 0);
        for (int g = 0; g < groups; g++) begin
            directed_start();
            first_index = record_group.size();
            find_route(g, 2, table_number, bank);
            row = sweep_row('h103, 5 + g, bank);
            watch(g, row);
            directed_record(table_number, row, 3, 1'b0, record);
            send_beat(record, '0, 0, beat);
            wait_sent();
            deadline = cycle + 64;
            while (watch_log.size() == 0 && cycle < deadline) tick();
            if (watch_log.size() == 0) fail($sformatf("group %0d: lone row %05h not written 64 cycles after its record", g, row));
            directed_record(table_number, sweep_row('h104, 5 + g, bank), 0, 1'b1, record);
            send_beat(record, '0, 0, beat);
            drain(4);
            check_case_written(first_index, "lone row");
            watch_group = -1;
        end
    endtask

    // ============================================================ run: rates
    localparam int RATE_WINDOW = 1024;
    localparam int RATE_DEPTH = 16;

    // Binding rates below one token per cycle with varied low bits
    function automatic int unsigned sweep_rate(int index);
        case (index % 4)
            0: return 32'h0040;
            1: return 32'h00B4;
            2: return 32'h0068;
            default: return 32'h0094;
        endcase
    endfunction

    // Table t on four groups, its rate binding. With rows waiting in every group the
    // level gains the rate in each cycle and a whole token is granted at once, so over
    // a long window the writes fall short of rate x W / 256 by at most the level and
    // the eight permits the groups may hold. The depth leaves room for those permits,
    // so the cap loses no refill.
    task automatic rate_phase(int t, int pass);
        int unsigned map = 0;
        int unsigned rate = sweep_rate(t + pass);
        int records;
        int first_index;
        longint base;
        longint writes;
        longint expected;
        longint deadline;
        logic [127:0] slots [$];
        logic [127:0] record;

        for (int b = 0; b < 4; b++) map |= ((t + b + 4 * pass) % groups) << (4 * b);
        quiesce();
        reg_write_task(ADDR_GROUP_MAP + t, map);
        reg_write_task(ADDR_TABLE_RATE + t, rate);
        reg_write_task(ADDR_TABLE_DEPTH + t, RATE_DEPTH);
        tick(SETTLE_CYCLES);

        directed_start();
        first_index = record_group.size();
        records = int'(longint'(rate) * (RATE_WINDOW + 400) / 256) + 48;
        for (int i = 0; i < records; i++) begin
            int turn = i / 4;
            directed_record(t, sweep_row('h180 + turn / 64, turn, i % 4), turn % 4, i == records - 1, record);
            slots.push_back(record);
        end
        send_slots(slots);

        base = bucket_total[t];
        deadline = cycle + 2000;
        while (bucket_total[t] == base && cycle < deadline) tick();
        tick(64);
        base = bucket_total[t];
        tick(RATE_WINDOW);
        writes = bucket_total[t] - base;
        expected = longint'(rate) * RATE_WINDOW / 256;
        if (writes < expected - 12) begin
            fail($sformatf("table %0d at rate %04h: %0d writes in %0d cycles with rows waiting, rate gives %0d",
                           t, rate, writes, RATE_WINDOW, expected));
        end
        if (writes > RATE_DEPTH + (longint'(rate) * RATE_WINDOW + 255) / 256) begin
            fail($sformatf("table %0d at rate %04h: %0d writes in %0d cycles, bound %0d",
                           t, rate, writes, RATE_WINDOW, RATE_DEPTH + (longint'(rate) * RATE_WINDOW + 255) / 256));
        end
        if (t % 8 == 0) $display("table %0d, map %04h, rate %04h: %0d writes in %0d cycles, rate gives %0d",
                                 t, map, rate, writes, RATE_WINDOW, expected);
        drain(4);

        // a depth of one still lets every row through, one permit at a time
        set_budget(t, rate, 1);
        directed_start();
        for (int i = 0; i < 8; i++) begin
            directed_record(t, sweep_row('h1C0, i, i % 4), i % 4, i == 7, record);
            slots.push_back(record);
        end
        send_slots(slots);
        deadline = cycle + 3000;
        while ((expected_cpl.size() != 0 || beat_queue.size() != 0 || presenting) && cycle < deadline) tick();
        if (expected_cpl.size() != 0) begin
            fail($sformatf("table %0d at rate %04h and depth 1: rows still wait 3000 cycles later", t, rate));
            finish_run();
        end
        check_case_written(first_index, $sformatf("rate sweep, table %0d", t));
    endtask

    task automatic run_rates();
        $display("cycle %0d: every table at a binding rate on four groups, twice over all groups", cycle);
        set_bubbles(MODE_ON, 256, 0);
        cpl_mode = MODE_ON;
        for (int pass = 0; pass < 2; pass++) begin
            for (int t = 0; t < TABLES; t++) rate_phase(pass == 0 ? t : TABLES - 1 - t, pass);
        end
        close_run();
    endtask


    // ============================================================ main
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        core_random = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
        reg_random = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
        plan_random = 64'hA076_1D64_78BD_642F ^ longint'(seed);
        void'(step_random(core_random));
        void'(step_random(reg_random));
        void'(step_random(plan_random));
        for (int i = 0; i < 8; i++) bubble_history[i] = '0;
        for (int b = 0; b < BUCKETS; b++) begin
            bucket_total[b] = 0;
            for (int i = 0; i < HISTORY; i++) bucket_history[b][i] = 0;
        end
        for (int t = 0; t < TABLES; t++) forbidden[t] = 1'b0;
        for (int g = 0; g < MAX_GROUPS; g++) begin
            bubble_mode[g] = MODE_OFF;
            bubble_density[g] = 0;
            group_writes[g] = 0;
            fill_count[g] = 0;
            fill_base[g] = 0;
            fill_seen[g] = 0;
            workload_table[g] = 0;
            workload_bank[g] = 0;
            pulse_cycle[g] = -1;
        end
        for (int t = 0; t < TABLES; t++) begin
            shadow_rate[t] = 32'h100;
            shadow_depth[t] = 32'h8;
            shadow_map[t] = 0;
        end
    end

    initial begin
        #0.001;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #0.001;
        #(0.37 + 0.61 * (seed % 13));
        forever #5.0 clk_reg = ~clk_reg;
    end

    initial begin
        #0.001;
        $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
        tick(5);
        checking = 1'b1;
        power_up();
        case (test_name)
            "workload": begin
                cycle_limit = 60000;
                run_workload();
            end
            "merge", "batches", "budget": begin
                cycle_limit = $test$plusargs("saturation") ? 800000 : 120000;
                run_case(test_name);
                model_loaded = 1'b0;
                if (test_name == "merge") merge_directed();
                if (test_name == "batches") begin
                    // Half a million cycles, too long for the gate-level runs
                    if ($test$plusargs("saturation")) count_saturation();
                    idle_group(groups - 1);
                    idle_group(0);
                end
                if (test_name == "budget") begin
                    held_permit_burst();
                    depth_under_permits(1'b0, 0);
                    depth_under_permits(1'b1, 0);
                    depth_under_permits(1'b0, 3);
                    depth_under_permits(1'b1, 3);
                end
                close_run();
            end
            "sweep": begin
                cycle_limit = 120000;
                sweep_races();
                sweep_stalled();
                sweep_lone_rows();
                close_run();
            end
            "rates": begin
                cycle_limit = 600000;
                run_rates();
            end
            "registers": begin
                cycle_limit = 120000;
                run_registers();
            end
            "resets": begin
                cycle_limit = 150000;
                run_resets();
            end
            "random": begin
                cycle_limit = 120000;
                run_random();
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
