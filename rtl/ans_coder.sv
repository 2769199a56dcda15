// ANS coder, second pass

module ans_coder (
    input  logic         core_clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         code_start,
    input  logic [39:0]  group_table_base,
    input  logic [15:0]  group_count,
    output logic         code_done,
    output logic         stat_slots_full,
    output logic         stat_token,

    input  logic         fw_table_req,
    input  logic         fw_table_write,
    input  logic [8:0]   fw_table_index,
    input  logic [31:0]  fw_table_wdata,
    output logic         fw_table_ack,
    output logic [31:0]  fw_table_rdata,

    output logic         rd_req_valid,
    input  logic         rd_req_ready,
    output logic [39:0]  rd_req_addr,
    output logic [2:0]   rd_req_beats,
    input  logic         rd_data_valid,
    input  logic [127:0] rd_data,
    input  logic         rd_data_last,
    input  logic         rd_error,

    output logic         wr1_req_valid,
    input  logic         wr1_req_ready,
    output logic [39:0]  wr1_req_addr,
    output logic [2:0]   wr1_req_beats,
    output logic         wr1_data_valid,
    input  logic         wr1_data_ready,
    output logic [127:0] wr1_data,
    output logic [15:0]  wr1_strb,
    input  logic         wr1_done,
    input  logic         wr1_error
);

    localparam int SLOTS = 8;
    localparam int CELLS = 3;
    localparam int TAG_DEPTH = 32;
    localparam logic [31:0] INITIAL_STATE = 32'h0013_0000;

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_CODE = 3'd1;
    localparam logic [2:0] PHASE_FLUSH = 3'd2;
    localparam logic [2:0] PHASE_TABLE = 3'd3;
    localparam logic [2:0] PHASE_CLOSE = 3'd4;

    localparam logic [2:0] OP_NONE = 3'd0;
    localparam logic [2:0] OP_TOKEN = 3'd1;
    localparam logic [2:0] OP_FINISH = 3'd2;
    localparam logic [2:0] OP_FLUSH = 3'd3;
    localparam logic [2:0] OP_TABLE = 3'd4;

    function automatic logic [1:0] cell_next(input logic [1:0] index);
        if (index == CELLS - 1) begin
            cell_next = 2'd0;
        end else begin
            cell_next = index + 2'd1;
        end
    endfunction

    // Control the pass

    logic        running;
    logic        advance;
    logic        stall;
    logic        pipeline_clear;
    logic        pipeline_enable;
    logic        pipeline_clk;
    logic [15:0] fetch_index;
    logic        fetch_busy;
    logic        staged_valid;
    logic [15:0] staged_group;
    logic [35:0] staged_read_addr;
    logic [31:0] staged_tokens;
    logic [3:0]  staged_raw_mod16;
    logic [39:0] staged_end;
    logic [2:0]  queue_count;
    logic [5:0]  writes_open;
    logic        all_idle;
    logic        pass_finished;

    assign pipeline_clear = reset | (code_start & ~running);
    assign advance = running & ~stall;
    assign pipeline_enable = advance | pipeline_clear;

    // Gate the coding pipeline while the pass is idle or stalled
    clock_gate u_pipeline_gate (
        .clk      (core_clk),
        .enable   (pipeline_enable),
        .scan_en  (scan_en),
        .gated_clk(pipeline_clk)
    );

    assign pass_finished = running
                         & (fetch_index == group_count)
                         & ~fetch_busy
                         & ~staged_valid
                         & all_idle
                         & (queue_count == 3'd0)
                         & (writes_open == 6'd0);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            running <= 1'b0;
            code_done <= 1'b0;
        end else begin
            code_done <= pass_finished;
            if (code_start & ~running) begin
                running <= 1'b1;
            end else if (pass_finished) begin
                running <= 1'b0;
            end
        end
    end

    // Hold the state of each slot

    logic [SLOTS-1:0][2:0]   phase;
    logic [SLOTS-1:0][15:0]  slot_group;
    logic [SLOTS-1:0][39:0]  slot_end;
    logic [SLOTS-1:0][31:0]  tokens_left;
    logic [SLOTS-1:0][35:0]  read_addr;
    logic [SLOTS-1:0][1:0]   read_cell;
    logic [SLOTS-1:0][1:0]   read_lane;
    logic [SLOTS-1:0][1:0]   write_cell;
    logic [SLOTS-1:0][2:0]   cells_reserved;
    logic [SLOTS-1:0][2:0]   cells_ready;
    logic [SLOTS-1:0]        state_first;
    logic [SLOTS-1:0][15:0]  acc_bits;
    logic [SLOTS-1:0][3:0]   acc_count;
    logic [SLOTS-1:0][127:0] line_data;
    logic [SLOTS-1:0][2:0]   line_count;
    logic [SLOTS-1:0][35:0]  line_addr;
    logic [SLOTS-1:0][CELLS-1:0][3:0][26:0] records;

    logic [SLOTS-1:0] slot_idle;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_idle[s] = phase[s] == PHASE_IDLE;
        end
    end

    assign all_idle = &slot_idle;

    // Report occupancy
    always_ff @(posedge core_clk) begin
        if (reset) begin
            stat_slots_full <= 1'b0;
        end else begin
            stat_slots_full <= running & ~|slot_idle;
        end
    end

    // Request group-table entries, and token records one beat at a time

    logic        request_load;
    logic        request_table;
    logic [2:0]  request_slot;
    logic        request_found;
    logic [2:0]  request_pointer;
    logic [SLOTS-1:0] slot_wants;
    logic [34:0] table_entry_line;
    logic        fetch_wanted;

    logic [TAG_DEPTH-1:0][5:0] tag_entries;
    logic [4:0]  tag_head;
    logic [4:0]  tag_tail;
    logic [5:0]  tag_count;
    logic        tag_pop;
    logic        tag_table;
    logic [2:0]  tag_slot;
    logic [1:0]  tag_cell;

    // A slot still has records to request while its token count exceeds the
    // records held or in flight; only the first beat of a group is partial.
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            logic [4:0] held;
            held = (cells_reserved[s] == 3'd0) ? 5'd0
                 : {cells_reserved[s] - 3'd1, 2'd0} + {3'd0, read_lane[s]} + 5'd1;
            slot_wants[s] = (phase[s] == PHASE_CODE)
                          & (cells_reserved[s] != 3'(CELLS))
                          & ((tokens_left[s][31:5] != 27'd0) | (tokens_left[s][4:0] > held));
        end
    end

    // Pick a slot round robin from the request pointer
    always_comb begin
        request_found = 1'b0;
        request_slot = request_pointer;
        for (int i = 0; i < SLOTS; i++) begin
            logic [2:0] candidate;
            candidate = request_pointer + 3'(i);
            if (!request_found && slot_wants[candidate]) begin
                request_found = 1'b1;
                request_slot = candidate;
            end
        end
    end

    assign fetch_wanted = running & ~staged_valid & ~fetch_busy & (fetch_index != group_count);
    assign request_load = ~rd_req_valid & (tag_count != 6'(TAG_DEPTH)) & (fetch_wanted | request_found);
    assign request_table = fetch_wanted;
    assign table_entry_line = group_table_base[39:5] + {19'd0, fetch_index};

    always_ff @(posedge core_clk) begin
        if (reset) begin
            rd_req_valid <= 1'b0;
            request_pointer <= '0;
        end else begin
            if (request_load) begin
                rd_req_valid <= 1'b1;
                if (!request_table) begin
                    request_pointer <= request_slot + 3'd1;
                end
            end else if (rd_req_ready) begin
                rd_req_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (request_load) begin
            if (request_table) begin
                rd_req_addr <= {table_entry_line, 5'd0};
                rd_req_beats <= 3'd2;
            end else begin
                rd_req_addr <= {request_read_addr_next, 4'd0};
                rd_req_beats <= 3'd1;
            end
        end
    end

    // Queue one tag per request, in request order
    always_ff @(posedge core_clk) begin
        if (request_load) begin
            tag_entries[tag_tail] <= {request_table, request_slot, write_cell[request_slot]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            tag_head <= '0;
            tag_tail <= '0;
            tag_count <= '0;
        end else begin
            if (request_load) begin
                tag_tail <= tag_tail + 5'd1;
            end
            if (tag_pop) begin
                tag_head <= tag_head + 5'd1;
            end
            tag_count <= tag_count + 6'(request_load) - 6'(tag_pop);
        end
    end

    assign {tag_table, tag_slot, tag_cell} = tag_entries[tag_head];
    assign tag_pop = rd_data_valid & rd_data_last;

    // Take group-table beats into the staging entry and records into the slots

    logic        receive_second;
    logic        receive_records;
    logic        take;
    logic [2:0]  take_slot;
    logic [31:0] beat_tokens;

    assign receive_records = rd_data_valid & ~tag_table;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            receive_second <= 1'b0;
        end else if (rd_data_valid) begin
            receive_second <= ~rd_data_last & tag_table;
        end
    end

    always_ff @(posedge core_clk) begin
        if (receive_records) begin
            for (int lane = 0; lane < 4; lane++) begin
                records[tag_slot][tag_cell][lane] <= rd_data[32*lane +: 27];
            end
        end
    end

    // Stage the next group and give it to the lowest idle slot
    always_comb begin
        take_slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slot_idle[s]) begin
                take_slot = 3'(s);
            end
        end
    end

    assign take = staged_valid & |slot_idle;
    assign beat_tokens = rd_data[95:64];

    always_ff @(posedge core_clk) begin
        if (reset) begin
            fetch_index <= '0;
            fetch_busy <= 1'b0;
            staged_valid <= 1'b0;
        end else begin
            if (code_start & ~running) begin
                fetch_index <= '0;
            end else if (request_load & request_table) begin
                fetch_index <= fetch_index + 16'd1;
            end
            if (request_load & request_table) begin
                fetch_busy <= 1'b1;
            end else if (rd_data_valid & tag_table & rd_data_last) begin
                fetch_busy <= 1'b0;
            end
            if (rd_data_valid & tag_table & rd_data_last) begin
                staged_valid <= 1'b1;
            end else if (take) begin
                staged_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (request_load & request_table) begin
            staged_group <= fetch_index;
        end
        if (rd_data_valid & tag_table & ~receive_second) begin
            staged_tokens <= beat_tokens;
            staged_raw_mod16 <= rd_data[51:48];
            staged_read_addr <= {rd_data[39:6], 2'd0} + {6'd0, beat_tokens[31:2]} + 36'(beat_tokens[1:0] != 2'd0);
        end
        if (rd_data_valid & tag_table & receive_second) begin
            staged_end <= rd_data[39:0];
        end
    end

    // Issue one operation a cycle, the slots in turn

    logic [2:0]  turn;
    logic [2:0]  issue_op;
    logic [26:0] issue_record;
    logic        issue_cell_done;

    always_comb begin
        issue_op = OP_NONE;
        case (phase[turn])
            PHASE_CODE: begin
                if (issue_tokens == 32'd0) begin
                    issue_op = OP_FINISH;
                end else if (cells_ready[turn] != 3'd0) begin
                    issue_op = OP_TOKEN;
                end
            end
            PHASE_FLUSH: issue_op = OP_FLUSH;
            PHASE_TABLE: issue_op = OP_TABLE;
            default: issue_op = OP_NONE;
        endcase
    end

    logic [31:0] issue_tokens;
    logic [31:0] issue_tokens_next;
    logic [35:0] request_read_addr_next;

    assign issue_tokens = tokens_left[turn];
    assign issue_tokens_next = issue_tokens - 32'd1;
    assign issue_record = records[turn][read_cell[turn]][read_lane[turn]];
    assign issue_cell_done = read_lane[turn] == 2'd0;
    assign request_read_addr_next = read_addr[request_slot] - 36'd1;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            stat_token <= 1'b0;
        end else begin
            stat_token <= advance & (issue_op == OP_TOKEN);
        end
    end

    // Advance the pipeline on the gated clock

    logic [2:0]  p1_op;
    logic [2:0]  p1_slot;
    logic [26:0] p1_record;
    logic        p1_first;
    logic [2:0]  p2_op;
    logic [2:0]  p2_slot;
    logic [17:0] p2_raw;
    logic        p2_bank;
    logic        p2_entry;
    logic        p2_first;
    logic [2:0]  p3_op;
    logic [2:0]  p3_slot;
    logic [17:0] p3_raw;
    logic        p3_first;
    logic [12:0] p3_frequency;
    logic [11:0] p3_start;

    always_ff @(posedge pipeline_clk) begin
        if (pipeline_clear) begin
            turn <= '0;
            p1_op <= OP_NONE;
            p2_op <= OP_NONE;
            p3_op <= OP_NONE;
        end else begin
            turn <= turn + 3'd1;
            p1_op <= issue_op;
            p2_op <= p1_op;
            p3_op <= p2_op;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        p1_slot <= turn;
        p1_record <= (issue_op == OP_TOKEN) ? issue_record : 27'd0;
        p1_first <= state_first[turn];
        p2_slot <= p1_slot;
        p2_raw <= p1_record[17:0];
        p2_bank <= p1_record[26];
        p2_entry <= p1_record[18];
        p2_first <= p1_first;
        p3_slot <= p2_slot;
        p3_raw <= p2_raw;
        p3_first <= p2_first;
    end

    // Look up the ANS tables

    logic [1:0]  table_enable;
    logic        table_write;
    logic [6:0]  table_address;
    logic [63:0] table_write_data;
    logic [63:0] table_read_data0;
    logic [63:0] table_read_data1;
    logic        lookup;
    logic        lookup_done;
    logic [63:0] lookup_word;
    logic [31:0] lookup_entry;
    logic [24:0] lookup_hold;

    logic        fw_pending;
    logic        fw_bank;
    logic        fw_read;
    logic        fw_merge;
    logic [63:0] fw_word;

    assign lookup = advance & (p1_op == OP_TOKEN);
    assign fw_bank = fw_table_index[8];
    assign fw_read = ~fw_pending & fw_table_req & ~fw_table_ack & ~running;
    assign fw_merge = fw_pending & fw_table_write;
    assign fw_word = fw_bank ? table_read_data1 : table_read_data0;

    always_comb begin
        table_enable = 2'b00;
        table_write = 1'b0;
        table_address = {p1_record[25:24], p1_record[23:19]};
        table_write_data = fw_word;
        if (running) begin
            table_enable[p1_record[26]] = lookup;
        end else begin
            table_address = fw_table_index[7:1];
            table_enable[fw_bank] = fw_read | fw_merge;
            table_write = fw_merge;
            if (fw_table_index[0]) begin
                table_write_data[63:32] = fw_table_wdata;
            end else begin
                table_write_data[31:0] = fw_table_wdata;
            end
        end
    end

    // Place clusters 0 to 3 in u_table_mem0 and clusters 4 to 7 in u_table_mem1
    sram_128x64 u_table_mem0 (
        .clk       (core_clk),
        .enable    (table_enable[0]),
        .write     (table_write),
        .address   (table_address),
        .write_data(table_write_data),
        .read_data (table_read_data0)
    );

    sram_128x64 u_table_mem1 (
        .clk       (core_clk),
        .enable    (table_enable[1]),
        .write     (table_write),
        .address   (table_address),
        .write_data(table_write_data),
        .read_data (table_read_data1)
    );

    // Serve firmware between passes. The macros have no write mask, so a
    // write reads the word and writes it back with the new entry merged.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            fw_pending <= 1'b0;
            fw_table_ack <= 1'b0;
        end else begin
            fw_pending <= fw_read;
            fw_table_ack <= fw_pending;
        end
    end

    always_ff @(posedge core_clk) begin
        if (fw_pending) begin
            fw_table_rdata <= fw_table_index[0] ? fw_word[63:32] : fw_word[31:0];
        end
    end

    // Hold the table entry while the pipeline stalls, since the macro output
    // is valid only in the cycle after the read.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            lookup_done <= 1'b0;
        end else begin
            lookup_done <= lookup;
        end
    end

    assign lookup_word = p2_bank ? table_read_data1 : table_read_data0;
    assign lookup_entry = p2_entry ? lookup_word[63:32] : lookup_word[31:0];

    always_ff @(posedge core_clk) begin
        if (lookup_done) begin
            lookup_hold <= {lookup_entry[12:0], lookup_entry[27:16]};
        end
    end

    always_ff @(posedge pipeline_clk) begin
        if (lookup_done) begin
            p3_frequency <= lookup_entry[12:0];
            p3_start <= lookup_entry[27:16];
        end else begin
            {p3_frequency, p3_start} <= lookup_hold;
        end
    end

    // Update the state in a ring of eight stages: renormalization, then three
    // quotient bits a stage (one radix-4 and one radix-2 restoring step). A
    // slot's state reaches the first stage again exactly with its next turn.

    logic [8:1][12:0] ring_remainder;
    logic [8:1][19:0] ring_quotient;
    logic [7:1][12:0] ring_frequency;
    logic [7:1][14:0] ring_triple;
    logic [8:1][11:0] ring_start;

    logic [11:0] state_low;
    logic [31:0] state;
    logic        is_token;
    logic        renormalize;
    logic [31:0] state_divided;

    // Drop the carry of remainder plus start, because a valid table has
    // c + f <= 4096 for every token, which keeps the sum below 4096.
    assign state_low = ring_remainder[8][11:0] + ring_start[8];
    assign state = p3_first ? INITIAL_STATE : {ring_quotient[8], state_low};
    assign is_token = p3_op == OP_TOKEN;
    assign renormalize = is_token & ({1'b0, state[31:20]} >= p3_frequency);
    assign state_divided = renormalize ? {16'd0, state[31:16]} : state;

    // Divide by 4096 without offset on idle turns, which keeps the state.
    always_ff @(posedge pipeline_clk) begin
        ring_remainder[1] <= {1'b0, state_divided[31:20]};
        ring_quotient[1] <= state_divided[19:0];
        ring_frequency[1] <= is_token ? p3_frequency : 13'd4096;
        ring_triple[1] <= is_token ? {2'd0, p3_frequency} + {1'b0, p3_frequency, 1'b0} : 15'd12288;
        ring_start[1] <= is_token ? p3_start : 12'd0;
    end

    for (genvar stage = 2; stage <= 8; stage++) begin : g_divide
        logic [12:0] remainder;
        logic [19:0] quotient;

        always_comb begin
            logic [14:0] trial;
            logic [15:0] less_one;
            logic [15:0] less_two;
            logic [15:0] less_three;
            logic [13:0] single;

            // take two quotient bits against f, 2f and 3f
            trial = {ring_remainder[stage-1], ring_quotient[stage-1][19:18]};
            less_one = {1'b0, trial} - {3'd0, ring_frequency[stage-1]};
            less_two = {1'b0, trial} - {2'd0, ring_frequency[stage-1], 1'b0};
            less_three = {1'b0, trial} - {1'b0, ring_triple[stage-1]};
            if (!less_three[15]) begin
                remainder = less_three[12:0];
                quotient = {ring_quotient[stage-1][17:0], 2'd3};
            end else if (!less_two[15]) begin
                remainder = less_two[12:0];
                quotient = {ring_quotient[stage-1][17:0], 2'd2};
            end else if (!less_one[15]) begin
                remainder = less_one[12:0];
                quotient = {ring_quotient[stage-1][17:0], 2'd1};
            end else begin
                remainder = trial[12:0];
                quotient = {ring_quotient[stage-1][17:0], 2'd0};
            end

            // take one more bit, except in the last stage
            if (stage < 8) begin
                single = {remainder, quotient[19]};
                if (single >= {1'b0, ring_frequency[stage-1]}) begin
                    remainder = 13'(single - {1'b0, ring_frequency[stage-1]});
                    quotient = {quotient[18:0], 1'b1};
                end else begin
                    remainder = single[12:0];
                    quotient = {quotient[18:0], 1'b0};
                end
            end
        end

        always_ff @(posedge pipeline_clk) begin
            ring_remainder[stage] <= remainder;
            ring_quotient[stage] <= quotient;
            ring_start[stage] <= ring_start[stage-1];
        end

        if (stage < 8) begin : g_carry
            always_ff @(posedge pipeline_clk) begin
                ring_frequency[stage] <= ring_frequency[stage-1];
                ring_triple[stage] <= ring_triple[stage-1];
            end
        end
    end

    // Prepend raw bits, renormalization words and the final state

    logic [2:0]  a1_op;
    logic [2:0]  a1_slot;
    logic [13:0] a1_raw;
    logic [3:0]  a1_nbits;
    logic        a1_renormalize;
    logic [15:0] a1_word;
    logic [31:0] a1_state;
    logic [2:0]  a2_op;
    logic [2:0]  a2_slot;
    logic [31:0] a2_bits;
    logic [5:0]  a2_width;
    logic        a2_push;
    logic [2:0]  a3_op;
    logic [2:0]  a3_slot;
    logic [1:0]  a3_words;
    logic [15:0] a3_word0;
    logic [15:0] a3_word1;
    logic        a3_push;

    always_ff @(posedge pipeline_clk) begin
        if (pipeline_clear) begin
            a1_op <= OP_NONE;
            a2_op <= OP_NONE;
            a3_op <= OP_NONE;
            a3_push <= 1'b0;
        end else begin
            a1_op <= p3_op;
            a2_op <= a1_op;
            a3_op <= a2_op;
            a3_push <= a2_push;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        a1_slot <= p3_slot;
        a1_raw <= p3_raw[13:0];
        a1_nbits <= p3_raw[17:14];
        a1_renormalize <= renormalize;
        a1_word <= state[15:0];
        a1_state <= state;
    end

    // Left-align the new bits in 32
    logic [31:0] piece;
    logic [5:0]  piece_width;

    always_comb begin
        piece = '0;
        piece_width = '0;
        if (a1_op == OP_TOKEN) begin
            if (a1_renormalize) begin
                piece = {2'd0, a1_raw, a1_word};
                piece_width = {2'd0, a1_nbits} + 6'd16;
            end else begin
                piece = {18'd0, a1_raw};
                piece_width = {2'd0, a1_nbits};
            end
        end else if (a1_op == OP_FINISH) begin
            piece = a1_state;
            piece_width = 6'd32;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        a2_slot <= a1_slot;
        a2_bits <= 32'({piece, 32'd0} >> piece_width);
        a2_width <= piece_width;
    end

    // Insert below the held bits and take whole words from the top
    logic [15:0] held;
    logic [3:0]  held_count;
    logic [47:0] merged;
    logic [5:0]  total_bits;
    logic [1:0]  word_count;
    logic [15:0] remaining;
    logic        a2_writes;
    logic [2:0]  a2_line_count;
    logic [3:0]  a2_line_total;

    assign held = acc_bits[a2_slot];
    assign held_count = acc_count[a2_slot];
    assign merged = {held, 32'd0} | ({a2_bits, 16'd0} >> held_count);
    assign total_bits = {2'd0, held_count} + a2_width;
    assign word_count = total_bits[5:4];
    assign remaining = (word_count == 2'd2) ? merged[15:0]
                     : (word_count == 2'd1) ? merged[31:16]
                     : merged[47:32];
    assign a2_writes = advance & ((a2_op == OP_TOKEN) | (a2_op == OP_FINISH));
    assign a2_line_count = line_count[a2_slot];
    assign a2_line_total = {1'b0, a2_line_count} + {2'd0, word_count};

    always_comb begin
        case (a2_op)
            OP_TOKEN, OP_FINISH: a2_push = a2_line_total[3];
            OP_FLUSH: a2_push = a2_line_count != 3'd0;
            OP_TABLE: a2_push = 1'b1;
            default: a2_push = 1'b0;
        endcase
    end

    always_ff @(posedge pipeline_clk) begin
        a3_slot <= a2_slot;
        a3_words <= word_count;
        a3_word0 <= merged[47:32];
        a3_word1 <= merged[31:16];
    end

    // Fill each 16-byte line with words from the top down

    logic [2:0]   a3_line_count;
    logic [35:0]  a3_line_addr;
    logic [127:0] a3_line_data;
    logic [127:0] line_merged;
    logic [3:0]   line_total;
    logic [127:0] line_next;
    logic         line_full;
    logic         a3_writes;
    logic         queue_push;
    logic [35:0]  push_addr;
    logic [127:0] push_data;
    logic [15:0]  push_strb;
    logic [35:0]  line_addr_next;
    logic [39:0]  stream_start;
    logic [34:0]  table_beat_line;

    assign a3_line_count = line_count[a3_slot];
    assign a3_line_addr = line_addr[a3_slot];
    assign a3_line_data = line_data[a3_slot];
    assign line_total = {1'b0, a3_line_count} + {2'd0, a3_words};
    assign line_full = line_total[3];
    assign a3_writes = advance & ((a3_op == OP_TOKEN) | (a3_op == OP_FINISH));

    always_comb begin
        line_merged = a3_line_data;
        if (a3_words != 2'd0) begin
            line_merged[16*(7-a3_line_count) +: 16] = a3_word0;
        end
        if (a3_words == 2'd2 && a3_line_count != 3'd7) begin
            line_merged[16*(6-a3_line_count) +: 16] = a3_word1;
        end
        line_next = line_merged;
        if (line_total == 4'd9) begin
            line_next[127:112] = a3_word1;
        end
    end

    assign line_addr_next = a3_line_addr - 36'd1;

    // Find the stream start after the final flush, which leaves the line as it was
    assign stream_start = (a3_line_count == 3'd0) ? {a3_line_addr + 36'd1, 4'd0}
                                                  : {a3_line_addr, 4'(5'd16 - {1'b0, a3_line_count, 1'b0})};
    assign table_beat_line = group_table_base[39:5] + {19'd0, slot_group[a3_slot]};

    always_comb begin
        push_addr = a3_line_addr;
        push_data = line_merged;
        push_strb = 16'hFFFF;
        if (a3_op == OP_FLUSH) begin
            push_strb = 16'(16'hFFFF << (5'd16 - {1'b0, a3_line_count, 1'b0}));
        end else if (a3_op == OP_TABLE) begin
            push_addr = {table_beat_line, 1'b1};
            push_data = {24'd0, stream_start, 24'd0, slot_end[a3_slot]};
        end
    end

    assign queue_push = advance & a3_push;

    // Queue lines for the AXI master, one beat a request

    logic [1:0][179:0] queue_entries;
    logic       queue_head;
    logic       queue_tail;
    logic       queue_pop;
    logic       request_sent;

    assign stall = a3_push & (queue_count == 3'd2);
    assign queue_pop = wr1_data_valid & wr1_data_ready;
    assign wr1_req_valid = (queue_count != 3'd0) & ~request_sent;
    assign wr1_req_addr = {queue_entries[queue_head][179:144], 4'd0};
    assign wr1_req_beats = 3'd1;
    assign wr1_data_valid = (queue_count != 3'd0) & request_sent;
    assign wr1_data = queue_entries[queue_head][143:16];
    assign wr1_strb = queue_entries[queue_head][15:0];

    always_ff @(posedge core_clk) begin
        if (queue_push) begin
            queue_entries[queue_tail] <= {push_addr, push_data, push_strb};
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            queue_count <= '0;
            request_sent <= 1'b0;
            writes_open <= '0;
        end else begin
            if (queue_push) begin
                queue_tail <= ~queue_tail;
            end
            if (queue_pop) begin
                queue_head <= ~queue_head;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
            if (wr1_req_valid & wr1_req_ready) begin
                request_sent <= 1'b1;
            end else if (queue_pop) begin
                request_sent <= 1'b0;
            end
            writes_open <= writes_open + 6'(wr1_req_valid & wr1_req_ready) - 6'(wr1_done);
        end
    end

    // Update each slot

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic issue_here;
        logic take_here;
        logic request_here;
        logic receive_here;
        logic consume_cell;

        assign issue_here = advance & (turn == 3'(s));
        assign take_here = take & (take_slot == 3'(s));
        assign request_here = request_load & ~request_table & (request_slot == 3'(s));
        assign receive_here = receive_records & (tag_slot == 3'(s));
        assign consume_cell = issue_here & (issue_op == OP_TOKEN) & issue_cell_done;

        // Move through the phases of a group
        always_ff @(posedge core_clk) begin
            if (reset) begin
                phase[s] <= PHASE_IDLE;
            end else if (take_here) begin
                phase[s] <= PHASE_CODE;
            end else if (issue_here) begin
                case (issue_op)
                    OP_FINISH: phase[s] <= PHASE_FLUSH;
                    OP_FLUSH: phase[s] <= PHASE_TABLE;
                    OP_TABLE: phase[s] <= PHASE_CLOSE;
                    default: phase[s] <= phase[s];
                endcase
            end else if (advance & (a3_op == OP_TABLE) & (a3_slot == 3'(s))) begin
                phase[s] <= PHASE_IDLE;
            end
        end

        // Count the cells requested and the cells arrived
        always_ff @(posedge core_clk) begin
            if (reset | take_here) begin
                cells_ready[s] <= '0;
                cells_reserved[s] <= '0;
            end else begin
                cells_ready[s] <= cells_ready[s] + 3'(receive_here) - 3'(consume_cell);
                cells_reserved[s] <= cells_reserved[s] + 3'(request_here) - 3'(consume_cell);
            end
        end

        always_ff @(posedge core_clk) begin
            if (take_here) begin
                slot_group[s] <= staged_group;
                slot_end[s] <= staged_end;
                tokens_left[s] <= staged_tokens;
                read_addr[s] <= staged_read_addr;
                read_cell[s] <= '0;
                read_lane[s] <= staged_tokens[1:0] - 2'd1;
                write_cell[s] <= '0;
                state_first[s] <= 1'b1;
            end else begin
                if (request_here) begin
                    read_addr[s] <= request_read_addr_next;
                    write_cell[s] <= cell_next(write_cell[s]);
                end
                if (issue_here & (issue_op == OP_TOKEN)) begin
                    tokens_left[s] <= issue_tokens_next;
                    read_lane[s] <= read_lane[s] - 2'd1;
                    if (issue_cell_done) begin
                        read_cell[s] <= cell_next(read_cell[s]);
                    end
                end
                if (issue_here & (issue_op != OP_NONE)) begin
                    state_first[s] <= 1'b0;
                end
            end
        end

        // Hold the bits and the line in assembly
        always_ff @(posedge core_clk) begin
            if (take_here) begin
                acc_bits[s] <= '0;
                acc_count[s] <= 4'd0 - staged_raw_mod16;
                line_count[s] <= '0;
                line_addr[s] <= staged_end[39:4] - 36'd1;
            end else begin
                if (a2_writes & (a2_slot == 3'(s))) begin
                    acc_bits[s] <= remaining;
                    acc_count[s] <= total_bits[3:0];
                end
                if (a3_writes & (a3_slot == 3'(s))) begin
                    line_data[s] <= line_next;
                    line_count[s] <= line_total[2:0];
                    if (line_full) begin
                        line_addr[s] <= line_addr_next;
                    end
                end
            end
        end
    end

endmodule
