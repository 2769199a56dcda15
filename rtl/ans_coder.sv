// ANS coder, second pass

module ans_coder (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          scan_en,
    input  logic          code_start,
    input  logic [39:0]   group_table_base,
    input  logic [15:0]   group_count,
    input  logic [39:6]   table_image_base,
    output logic          code_done,
    output logic          stat_slots_full,
    output logic          stat_token,

    input  logic          fw_table_req,
    input  logic          fw_table_write,
    input  logic [8:0]    fw_table_index,
    input  logic [31:0]   fw_table_wdata,
    output logic          fw_table_ack,
    output logic [31:0]   fw_table_rdata,

    output logic          image_owner,
    output logic [15:0]   image_enable,
    output logic          image_write,
    output logic [7:0]    image_address,
    output logic [127:0]  image_write_data,
    input  logic [1023:0] image_read_data,
    output logic [1:0]    offset_enable,
    output logic          offset_write,
    output logic [7:0]    offset_address,
    input  logic [127:0]  offset_read_data,

    output logic          rd_req_valid,
    input  logic          rd_req_ready,
    output logic [39:0]   rd_req_addr,
    output logic [2:0]    rd_req_beats,
    input  logic          rd_data_valid,
    input  logic [127:0]  rd_data,
    input  logic          rd_data_last,
    input  logic          rd_error,

    output logic          wr1_req_valid,
    input  logic          wr1_req_ready,
    output logic [39:0]   wr1_req_addr,
    output logic [2:0]    wr1_req_beats,
    output logic          wr1_data_valid,
    input  logic          wr1_data_ready,
    output logic [127:0]  wr1_data,
    output logic [15:0]   wr1_strb,
    input  logic          wr1_done,
    input  logic          wr1_error
);

    localparam int SLOTS = 8;
    localparam int CELLS = 3;
    localparam int TAG_DEPTH = 16;
    localparam int CLOSE_DEPTH = 2;
    localparam int IMAGE_BURSTS = 528;
    localparam int IMAGE_MAP_BEATS = 2048;
    localparam int IMAGE_BEATS = 2112;

    localparam logic [1:0] OP_NONE = 2'd0;
    localparam logic [1:0] OP_TOKEN = 2'd1;

    localparam logic [1:0] PUSH_CHUNK = 2'd0;
    localparam logic [1:0] PUSH_WORD = 2'd1;
    localparam logic [1:0] PUSH_TABLE = 2'd2;

    localparam logic [31:0] INITIAL_STATE = 32'h0013_0000;

    // Subtract in two halves, the upper one for both borrows, so that the
    // divider's compare is half as deep as a rippled subtract
    function automatic logic [15:0] difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
        logic [8:0] low;
        logic [7:0] high;
        logic [7:0] high_borrowed;
        low = {1'b0, minuend[7:0]} - {1'b0, subtrahend[7:0]};
        high = minuend[15:8] - subtrahend[15:8];
        high_borrowed = minuend[15:8] - subtrahend[15:8] - 8'd1;
        difference = {low[8] ? high_borrowed : high, low[7:0]};
    endfunction

    function automatic logic [1:0] cell_next(input logic [1:0] index);
        if (index == CELLS - 1) begin
            cell_next = 2'd0;
        end else begin
            cell_next = index + 2'd1;
        end
    endfunction

    // Control the pass

    logic        running;
    logic        loading;
    logic        pass_start;
    logic        advance;
    logic        stall;
    logic        pipeline_clear;
    logic        pipeline_enable;
    logic        pipeline_clk;
    logic [15:0] fetch_index;
    logic [34:0] fetch_line;
    logic        fetch_busy;
    logic        staged_valid;
    logic        ready_valid;
    logic [1:0]  queue_count;
    logic [5:0]  writes_open;
    logic        all_idle;
    logic [1:0]  close_count;
    logic        pass_finished;
    logic        image_done;

    assign pass_start = code_start & ~running;
    assign pipeline_clear = reset | pass_start;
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
                         & ~loading
                         & (fetch_index == group_count)
                         & ~fetch_busy
                         & ~staged_valid
                         & ~ready_valid
                         & all_idle
                         & (close_count == 2'd0)
                         & (queue_count == 2'd0)
                         & (writes_open == 6'd0);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            running <= 1'b0;
            loading <= 1'b0;
            code_done <= 1'b0;
        end else begin
            code_done <= pass_finished;
            if (pass_start) begin
                running <= 1'b1;
            end else if (pass_finished) begin
                running <= 1'b0;
            end
            if (pass_start) begin
                loading <= 1'b1;
            end else if (image_done) begin
                loading <= 1'b0;
            end
        end
    end

    // The macros of the first pass belong to the coder for the whole pass
    assign image_owner = running;

    // Hold the state of each slot

    logic [SLOTS-1:0]            active;
    logic [SLOTS-1:0]            queued;
    logic [SLOTS-1:0]            info_pending;
    logic [SLOTS-1:0][1:0]       slot_closes;
    logic [SLOTS-1:0][1:0]       read_cell;
    logic [SLOTS-1:0]            read_lane;
    logic [SLOTS-1:0][1:0]       write_cell;
    logic [SLOTS-1:0][1:0]       fill_cell;
    logic [SLOTS-1:0][1:0]       cells_reserved;
    logic [SLOTS-1:0][1:0]       cells_ready;
    logic [SLOTS-1:0][CELLS-1:0] cell_last;
    logic [SLOTS-1:0]            request_more;
    logic [SLOTS-1:0][36:0]      request_pair;
    logic [SLOTS-1:0][33:0]      request_first;
    logic [SLOTS-1:0]            info_lane;
    logic [SLOTS-1:0][3:0]       info_padding;
    logic [SLOTS-1:0][37:0]      info_chunk;
    logic [SLOTS-1:0][15:0]      info_group;
    logic [SLOTS-1:0][31:0]      ring_held;
    logic [SLOTS-1:0][4:0]       ring_count;
    logic [SLOTS-1:0][37:0]      ring_addr;
    logic [SLOTS-1:0][15:0]      ring_group;

    logic [SLOTS-1:0] slot_idle;

    // A slot holds a group from its take until the group's close is written
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_idle[s] = ~active[s] & ~queued[s] & (slot_closes[s] == 2'd0);
        end
    end

    assign all_idle = &slot_idle;

    // Report occupancy once the slots have taken their groups
    always_ff @(posedge core_clk) begin
        if (reset) begin
            stat_slots_full <= 1'b0;
        end else begin
            stat_slots_full <= running & ~loading & ~|slot_idle;
        end
    end

    // Pick a slot for the next record pair, the next group-table entry or
    // the next table image burst

    logic             pick_valid;
    logic             pick_table;
    logic             pick_image;
    logic [2:0]       pick_slot;
    logic [33:0]      pick_line;
    logic             pick_found;
    logic [2:0]       pick_candidate;
    logic [2:0]       pick_pointer;
    logic             pick_load;
    logic             pick_next;
    logic             fetch_wanted;
    logic             image_wanted;
    logic [9:0]       image_picks;
    logic [33:0]      image_line;
    logic [SLOTS-1:0] slot_wants;
    logic             take;
    logic             take_empty;
    logic [4:0]       tag_count;
    logic             update_valid;
    logic [2:0]       update_slot;
    logic             update_half;

    // A slot wants a pair while its newest group has pairs left and a cell is
    // free. A picked slot is left out until its pair pointer is counted down.
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            slot_wants[s] = request_more[s]
                          & (cells_reserved[s] != 2'(CELLS))
                          & ~(pick_valid & (pick_slot == 3'(s)))
                          & ~(update_valid & (update_slot == 3'(s)));
        end
    end

    // Find the first wanting slot at or after the pointer, else the first
    // one at all, with two plain priority encoders
    logic [SLOTS-1:0] wants_after;
    logic [SLOTS-1:0] wants_chosen;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            wants_after[s] = slot_wants[s] & (3'(s) >= pick_pointer);
        end
        wants_chosen = (wants_after != '0) ? wants_after : slot_wants;
        pick_found = slot_wants != '0;
        pick_candidate = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (wants_chosen[s]) begin
                pick_candidate = 3'(s);
            end
        end
    end

    assign fetch_wanted = running
                        & ~staged_valid
                        & ~fetch_busy
                        & ~(pick_valid & pick_table)
                        & (fetch_index != group_count);
    assign image_wanted = loading & (image_picks != 10'(IMAGE_BURSTS));

    // Load the picked request into the read request register. Entries go
    // first, then record pairs, and image bursts fill the rest of the tags.
    assign pick_load = pick_valid & (~rd_req_valid | rd_req_ready);
    assign pick_next = ~pick_valid | pick_load;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
            pick_pointer <= '0;
        end else if (pick_next) begin
            pick_valid <= running & (tag_count < 5'(TAG_DEPTH - 1)) & (fetch_wanted | pick_found | image_wanted);
            if (~fetch_wanted & pick_found) begin
                pick_pointer <= pick_candidate + 3'd1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (pick_next) begin
            pick_table <= fetch_wanted;
            pick_image <= ~fetch_wanted & ~pick_found;
            pick_slot <= pick_candidate;
            pick_line <= image_line;
        end
    end

    // Count image bursts as they are picked
    always_ff @(posedge core_clk) begin
        if (reset) begin
            image_picks <= '0;
        end else if (pass_start) begin
            image_picks <= '0;
        end else if (pick_next & running & (tag_count < 5'(TAG_DEPTH - 1)) & ~fetch_wanted & ~pick_found & image_wanted) begin
            image_picks <= image_picks + 10'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (pass_start) begin
            image_line <= table_image_base;
        end else if (pick_next & running & (tag_count < 5'(TAG_DEPTH - 1)) & ~fetch_wanted & ~pick_found & image_wanted) begin
            image_line <= image_line + 34'd1;
        end
    end

    // Form the read request of the picked slot

    logic [36:0] picked_pair;
    logic        picked_final;
    logic [36:0] request_pair_next;

    assign picked_pair = request_pair[pick_slot];
    assign picked_final = picked_pair == {request_first[pick_slot], 3'd0};

    // Count the pointer down in the cycle after the load, from the request register
    assign request_pair_next = {rd_req_addr[39:4], update_half} - 37'd1;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= pick_load & ~pick_table & ~pick_image;
        end
    end

    always_ff @(posedge core_clk) begin
        if (pick_load) begin
            update_slot <= pick_slot;
            update_half <= picked_pair[0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            rd_req_valid <= 1'b0;
        end else if (pick_load) begin
            rd_req_valid <= 1'b1;
        end else if (rd_req_ready) begin
            rd_req_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (pick_load) begin
            if (pick_table) begin
                rd_req_addr <= {fetch_line, 5'd0};
                rd_req_beats <= 3'd2;
            end else if (pick_image) begin
                rd_req_addr <= {pick_line, 6'd0};
                rd_req_beats <= 3'd4;
            end else begin
                rd_req_addr <= {picked_pair[36:1], 4'd0};
                rd_req_beats <= 3'd1;
            end
        end
    end

    // Queue one tag per request, in request order

    logic [TAG_DEPTH-1:0][5:0] tag_entries;
    logic [3:0]  tag_head;
    logic [3:0]  tag_tail;
    logic        tag_pop;
    logic        tag_table;
    logic        tag_image;
    logic [2:0]  tag_slot;
    logic        tag_half;

    always_ff @(posedge core_clk) begin
        if (pick_load) begin
            tag_entries[tag_tail] <= {pick_table, pick_image, pick_slot, picked_pair[0]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            tag_head <= '0;
            tag_tail <= '0;
            tag_count <= '0;
        end else begin
            if (pick_load) begin
                tag_tail <= tag_tail + 4'd1;
            end
            if (tag_pop) begin
                tag_head <= tag_head + 4'd1;
            end
            tag_count <= tag_count + 5'(pick_load) - 5'(tag_pop);
        end
    end

    assign {tag_table, tag_image, tag_slot, tag_half} = tag_entries[tag_head];
    assign tag_pop = rd_data_valid & rd_data_last;

    // Write each image beat whole into its macros in the cycle after it arrives

    logic [11:0]  image_beat;
    logic         image_pending;
    logic         image_last;
    logic         image_heads;
    logic [7:0]   image_row;
    logic [15:0]  image_pair;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            image_pending <= 1'b0;
            image_beat <= '0;
        end else begin
            image_pending <= rd_data_valid & tag_image;
            if (pass_start) begin
                image_beat <= '0;
            end else if (rd_data_valid & tag_image) begin
                image_beat <= image_beat + 12'd1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (rd_data_valid & tag_image) begin
            image_write_data <= rd_data;
            image_last <= image_beat == 12'(IMAGE_BEATS - 1);
            image_heads <= image_beat[11];
            image_row <= image_beat[11] ? {2'd0, image_beat[5:0]} : image_beat[10:3];
            image_pair <= 16'b11 << {image_beat[2:0], 1'b0};
        end
    end

    assign image_done = image_pending & image_last;

    // Take group-table beats into the staging entry

    logic        receive_second;
    logic        staged_sum;
    logic        staged_sum_high;
    logic [1:0]  staged_carry;
    logic [30:0] staged_half;
    logic        staged_odd;
    logic [35:0] staged_end;
    logic        receive_records;
    logic [31:0] beat_tokens;
    logic [36:0] staged_pair;
    logic [33:0] staged_first;
    logic        staged_empty;
    logic        staged_lane;
    logic [3:0]  staged_padding;
    logic [37:0] staged_chunk;
    logic [15:0] staged_group;
    logic [53:0] arriving_pair;

    assign receive_records = rd_data_valid & ~tag_table & ~tag_image;
    assign beat_tokens = rd_data[95:64];

    always_ff @(posedge core_clk) begin
        if (reset) begin
            receive_second <= 1'b0;
        end else if (rd_data_valid) begin
            receive_second <= ~rd_data_last & tag_table;
        end
    end

    logic ready_take;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            fetch_index <= '0;
            fetch_busy <= 1'b0;
            staged_valid <= 1'b0;
            staged_sum <= 1'b0;
            staged_sum_high <= 1'b0;
        end else begin
            if (pass_start) begin
                fetch_index <= '0;
            end else if (pick_load & pick_table) begin
                fetch_index <= fetch_index + 16'd1;
            end
            staged_sum <= rd_data_valid & tag_table & rd_data_last;
            staged_sum_high <= staged_sum;
            if (pick_load & pick_table) begin
                fetch_busy <= 1'b1;
            end else if (staged_sum_high) begin
                fetch_busy <= 1'b0;
            end
            if (staged_sum_high) begin
                staged_valid <= 1'b1;
            end else if (ready_take) begin
                staged_valid <= 1'b0;
            end
        end
    end

    // Count the table line in two halves with the carry taken a cycle
    // later. Table reads are at least three cycles apart, because the next
    // waits for the last beat of the one before.
    logic fetch_carry;

    always_ff @(posedge core_clk) begin
        if (pass_start) begin
            fetch_line <= group_table_base[39:5];
            fetch_carry <= 1'b0;
        end else if (pick_load & pick_table) begin
            fetch_line[15:0] <= fetch_line[15:0] + 16'd1;
            fetch_carry <= &fetch_line[15:0];
        end else if (fetch_carry) begin
            fetch_line[34:16] <= fetch_line[34:16] + 19'd1;
            fetch_carry <= 1'b0;
        end
    end

    // Register both beats as they come, then point at the group's top record
    // pair in two half-width steps and at the last chunk below the end
    // address. The low step's carry is -1, 0 or 1, since it also takes away
    // one for an even token count.
    always_ff @(posedge core_clk) begin
        if (pick_load & pick_table) begin
            staged_group <= fetch_index;
        end
        if (rd_data_valid & tag_table & ~receive_second) begin
            staged_first <= rd_data[39:6];
            staged_half <= beat_tokens[31:1];
            staged_odd <= beat_tokens[0];
            staged_empty <= beat_tokens == 32'd0;
            staged_lane <= ~beat_tokens[0];
            staged_padding <= 4'd0 - rd_data[51:48];
        end
        if (rd_data_valid & tag_table & receive_second) begin
            staged_end <= rd_data[39:4];
        end
        if (staged_sum) begin
            {staged_carry, staged_pair[18:0]} <= {2'd0, staged_first[15:0], 3'd0} + {2'd0, staged_half[18:0]}
                                               - {20'd0, ~staged_odd};
            staged_chunk[17:0] <= {staged_end[15:0] - 16'd1, 2'b11};
            staged_chunk[37:18] <= staged_end[35:16] - 20'(staged_end[15:0] == 16'd0);
        end
        if (staged_sum_high) begin
            staged_pair[36:19] <= staged_first[33:16] + {6'd0, staged_half[30:19]} + {{16{staged_carry[1]}}, staged_carry};
        end
    end

    // Move the staged entry into the second entry, from which slots take it

    logic [36:0] ready_pair;
    logic [33:0] ready_first;
    logic        ready_empty;
    logic        ready_lane;
    logic [3:0]  ready_padding;
    logic [37:0] ready_chunk;
    logic [15:0] ready_group;

    assign ready_take = staged_valid & (~ready_valid | take | take_empty);

    always_ff @(posedge core_clk) begin
        if (reset | pass_start) begin
            ready_valid <= 1'b0;
        end else if (ready_take) begin
            ready_valid <= 1'b1;
        end else if (take | take_empty) begin
            ready_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (ready_take) begin
            ready_pair <= staged_pair;
            ready_first <= staged_first;
            ready_empty <= staged_empty;
            ready_lane <= staged_lane;
            ready_padding <= staged_padding;
            ready_chunk <= staged_chunk;
            ready_group <= staged_group;
        end
    end

    // Give the ready entry to the lowest idle slot, or else queue it in the
    // lowest slot whose group has every pair requested. Every take keeps the
    // group's stream fields in the slot's own queued fields until its first
    // token reaches the bit merge. An empty group goes straight to the closer.

    logic [2:0]       turn;
    logic [SLOTS-1:0] slot_free;
    logic [SLOTS-1:0] slot_queueable;
    logic [2:0]       free_slot;
    logic [2:0]       queue_slot;
    logic             free_found;
    logic             queue_found;
    logic [2:0]       take_slot;
    logic             close_room;
    logic             close_capture;
    logic             close_issue;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            logic settled;
            settled = ~(pick_valid & (pick_slot == 3'(s))) & ~(update_valid & (update_slot == 3'(s))) & ~info_pending[s];
            slot_free[s] = slot_idle[s] & settled;
            slot_queueable[s] = ~slot_idle[s] & ~queued[s] & ~request_more[s] & (turn != 3'(s)) & settled;
        end
    end

    always_comb begin
        free_found = 1'b0;
        free_slot = '0;
        queue_found = 1'b0;
        queue_slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slot_free[s]) begin
                free_found = 1'b1;
                free_slot = 3'(s);
            end
            if (slot_queueable[s]) begin
                queue_found = 1'b1;
                queue_slot = 3'(s);
            end
        end
    end

    assign take = ready_valid & ~ready_empty & (free_found | queue_found) & ~update_valid;
    assign take_slot = free_found ? free_slot : queue_slot;
    assign take_empty = ready_valid & ready_empty & close_room & ~close_capture & ~close_issue;

    // Hold two records a cell, taken from either half of a beat
    logic [SLOTS-1:0][CELLS-1:0][1:0][26:0] records;

    assign arriving_pair = tag_half ? {rd_data[96 +: 27], rd_data[64 +: 27]}
                                    : {rd_data[32 +: 27], rd_data[0 +: 27]};

    for (genvar s = 0; s < SLOTS; s++) begin : g_records
        for (genvar c = 0; c < CELLS; c++) begin : g_cell
            logic cell_enable;
            logic cell_clk;

            assign cell_enable = receive_records & (tag_slot == 3'(s)) & (fill_cell[s] == 2'(c));

            clock_gate u_cell_gate (
                .clk      (core_clk),
                .enable   (cell_enable),
                .scan_en  (scan_en),
                .gated_clk(cell_clk)
            );

            always_ff @(posedge cell_clk) begin
                {records[s][c][1], records[s][c][0]} <= arriving_pair;
            end
        end
    end

    // Issue one token a cycle, the slots in turn, once the image is loaded.
    // A group's last token carries its close, so it waits for room in the
    // closer, and the slot's next turn can start the queued group.

    logic [1:0]  issue_op;
    logic        issue_first;
    logic        issue_ready;
    logic [26:0] issue_record;
    logic        issue_cell_done;
    logic        issue_last;
    logic [1:0][26:0] issue_cell;
    logic        issue_cell_last;

    // Select the read cell by its three codes. Code 3, which the cell count
    // never reaches, reads 0, so that no reader takes the next slot's cell 0.
    always_comb begin
        issue_cell = '0;
        issue_cell_last = 1'b0;
        for (int c = 0; c < CELLS; c++) begin
            if (read_cell[turn] == 2'(c)) begin
                issue_cell = records[turn][c];
                issue_cell_last = cell_last[turn][c];
            end
        end
    end

    assign issue_record = issue_cell[read_lane[turn]];
    assign issue_cell_done = ~read_lane[turn];
    assign issue_last = issue_cell_done & issue_cell_last;
    assign issue_ready = ~loading & (cells_ready[turn] != 2'd0) & (~issue_last | close_room);

    always_comb begin
        issue_op = OP_NONE;
        issue_first = 1'b0;
        if (active[turn]) begin
            if (issue_ready) begin
                issue_op = OP_TOKEN;
            end
        end else if (queued[turn] & issue_ready) begin
            issue_op = OP_TOKEN;
            issue_first = 1'b1;
        end
    end

    assign close_issue = advance & (issue_op == OP_TOKEN) & issue_last;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            stat_token <= 1'b0;
        end else begin
            stat_token <= advance & (issue_op == OP_TOKEN);
        end
    end

    // Advance the pipeline on the gated clock

    logic [1:0]  p1_op;
    logic [26:0] p1_record;
    logic        p1_first;
    logic        p1_close;
    logic [1:0]  p2_op;
    logic [17:0] p2_raw;
    logic [2:0]  p2_cluster;
    logic        p2_entry;
    logic        p2_first;
    logic        p2_close;
    logic [1:0]  p3_op;
    logic [17:0] p3_raw;
    logic [2:0]  p3_cluster;
    logic        p3_first;
    logic        p3_close;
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
        p1_record <= (issue_op == OP_TOKEN) ? issue_record : 27'd0;
        p1_first <= issue_first;
        p1_close <= issue_last;
        p2_raw <= p1_record[17:0];
        p2_cluster <= p1_record[26:24];
        p2_entry <= p1_record[18];
        p2_first <= p1_first;
        p2_close <= p1_close;
        p3_raw <= p2_raw;
        p3_cluster <= p2_cluster;
        p3_first <= p2_first;
        p3_close <= p2_close;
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
    logic p2_bank;

    always_ff @(posedge pipeline_clk) begin
        p2_bank <= p1_record[26];
    end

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

    // Divide in a line of ten radix-4 restoring stages. Consecutive
    // operations of a slot are eight stages apart, so each stage takes the
    // bits that it needs of the previous state from the operation eight
    // stages ahead. The high quotient bits of that state are known early,
    // and the slot bits come last, from the alias reads, into stages 5 to 10.

    logic [11:1][11:0] div_remainder;
    logic [11:1][19:0] div_quotient;
    logic [10:1][12:0] div_frequency;
    logic [10:1][14:0] div_triple;
    logic [9:1][11:0]  div_start;
    logic [3:0][11:0]  div_shifted_start;
    logic [11:1]       div_renormalize;
    logic [11:1]       div_first;
    logic [11:1][1:0]  div_op;
    logic [11:1]       div_close;
    logic [11:1][17:0] div_raw;
    logic [11:1][2:0]  div_cluster;
    logic [11:0]       div_index;
    logic [10:5][1:0]  slot_pair;

    logic [1:0]  m_op;
    logic [19:0] m_quotient;
    logic [11:0] m_remainder;
    logic [2:0]  m_cluster;
    logic        m_close;

    logic [11:0] previous_high;
    logic        is_token;
    logic        renormalize;

    // Take the quotient bits [19:8] of the previous state, or of the initial state
    assign previous_high = p3_first ? INITIAL_STATE[31:20] : div_quotient[8][13:2];
    assign is_token = p3_op == OP_TOKEN;
    assign renormalize = is_token & ({1'b0, previous_high} >= p3_frequency);

    // Divide by 4096 without offset on other turns, which keeps the state.
    always_ff @(posedge pipeline_clk) begin
        div_remainder[1] <= renormalize ? 12'd0 : previous_high;
        div_quotient[1] <= '0;
        div_frequency[1] <= is_token ? p3_frequency : 13'd4096;
        div_triple[1] <= is_token ? {2'd0, p3_frequency} + {1'b0, p3_frequency, 1'b0} : 15'd12288;
        div_start[1] <= is_token ? p3_start : 12'd0;
        div_renormalize[1] <= renormalize;
        div_first[1] <= p3_first;
        div_close[1] <= p3_close;
        div_raw[1] <= p3_raw;
        div_cluster[1] <= p3_cluster;
    end

    always_ff @(posedge pipeline_clk) begin
        if (pipeline_clear) begin
            div_op <= '0;
        end else begin
            div_op[1] <= p3_op;
            for (int stage = 1; stage < 11; stage++) begin
                div_op[stage + 1] <= div_op[stage];
            end
        end
    end

    // Give the last stage the start less 0, 1, 2 and 3 times the frequency,
    // so that it adds the start to each trial remainder beside its compare
    always_ff @(posedge pipeline_clk) begin
        div_shifted_start[0] <= div_start[9];
        div_shifted_start[1] <= div_start[9] - div_frequency[9][11:0];
        div_shifted_start[2] <= div_start[9] - {div_frequency[9][10:0], 1'b0};
        div_shifted_start[3] <= div_start[9] - div_triple[9][11:0];
    end

    for (genvar stage = 1; stage <= 10; stage++) begin : g_divide
        logic [11:0] remainder;
        logic [19:0] quotient;
        logic [11:0] index;
        logic [47:0] sums;

        always_comb begin
            logic [1:0]  pair;
            logic [13:0] trial;
            logic [15:0] less_one;
            logic [15:0] less_two;
            logic [15:0] less_three;
            logic [1:0]  digit;

            // take the next two dividend bits from the previous state
            // until its low bits are copied in
            pair = div_quotient[stage][19:18];
            if (stage == 1) begin
                pair = div_first[1] ? INITIAL_STATE[19:18] : div_quotient[9][3:2];
                if (div_renormalize[1]) begin
                    pair = 2'd0;
                end
            end else if (stage <= 3) begin
                if (!div_renormalize[stage]) begin
                    pair = div_first[stage] ? INITIAL_STATE[21 - 2 * stage -: 2] : div_quotient[stage + 8][3:2];
                end
            end else if (stage == 4) begin
                if (!div_renormalize[4]) begin
                    pair = div_first[4] ? INITIAL_STATE[13:12] : m_quotient[1:0];
                end
            end else begin
                if (!div_renormalize[stage]) begin
                    pair = div_first[stage] ? INITIAL_STATE[21 - 2 * stage -: 2] : slot_pair[stage];
                end
            end

            // compare against f, 2f and 3f at once
            trial = {div_remainder[stage], pair};
            less_one = difference({2'd0, trial}, {3'd0, div_frequency[stage]});
            less_two = difference({2'd0, trial}, {2'd0, div_frequency[stage], 1'b0});
            less_three = difference({2'd0, trial}, {1'b0, div_triple[stage]});
            if (!less_three[15]) begin
                remainder = less_three[11:0];
                digit = 2'd3;
            end else if (!less_two[15]) begin
                remainder = less_two[11:0];
                digit = 2'd2;
            end else if (!less_one[15]) begin
                remainder = less_one[11:0];
                digit = 2'd1;
            end else begin
                remainder = trial[11:0];
                digit = 2'd0;
            end

            // form the inverse-map index k = r + c in the last stage, one
            // sum for each digit beside the compare
            index = '0;
            sums = '0;
            if (stage == 10) begin
                for (int j = 0; j < 4; j++) begin
                    sums[12 * j +: 12] = trial[11:0] + div_shifted_start[j];
                end
                index = sums[12 * digit +: 12];
            end

            // shift in the digit, and copy in the rest of the dividend
            quotient = {div_quotient[stage][17:0], digit};
            if (stage == 1 && div_renormalize[1]) begin
                quotient = {2'd0, div_first[1] ? INITIAL_STATE[31:16] : div_quotient[9][15:0], digit};
            end
        end

        always_ff @(posedge pipeline_clk) begin
            div_remainder[stage + 1] <= remainder;
            div_quotient[stage + 1] <= quotient;
            div_renormalize[stage + 1] <= div_renormalize[stage];
            div_first[stage + 1] <= div_first[stage];
            div_close[stage + 1] <= div_close[stage];
            div_raw[stage + 1] <= div_raw[stage];
            div_cluster[stage + 1] <= div_cluster[stage];
        end

        if (stage < 10) begin : g_divisor
            always_ff @(posedge pipeline_clk) begin
                div_frequency[stage + 1] <= div_frequency[stage];
                div_triple[stage + 1] <= div_triple[stage];
            end
        end

        if (stage < 9) begin : g_start
            always_ff @(posedge pipeline_clk) begin
                div_start[stage + 1] <= div_start[stage];
            end
        end

        if (stage == 10) begin : g_index
            always_ff @(posedge pipeline_clk) begin
                div_index <= index;
            end
        end
    end

    // Find the slot from the inverse map and the bucket offset

    logic [15:0][7:0] map_select;
    logic        map_read;
    logic        map_done;
    logic [6:0]  map_value;
    logic [6:0]  map_hold;

    logic [1:0]  b_op;
    logic [19:0] b_quotient;
    logic [5:0]  b_low;
    logic [5:0]  b_bucket;
    logic        b_upper;
    logic [2:0]  b_cluster;
    logic        b_close;
    logic        offset_read;
    logic        offset_done;
    logic [5:0]  offset_value;
    logic [5:0]  offset_hold;

    logic [1:0]  o_op;
    logic [19:0] o_quotient;
    logic [5:0]  o_low;
    logic [5:0]  o_bucket;
    logic        o_upper;
    logic        o_close;

    logic [1:0]  d_op;
    logic [19:0] d_quotient;
    logic [5:0]  d_low;
    logic [5:0]  d_bucket;
    logic        d_upper;
    logic [5:0]  d_offset;
    logic        d_close;

    logic [1:0]  x_op;
    logic [19:0] x_quotient;
    logic [5:0]  x_bucket;
    logic [5:0]  x_low;
    logic        x_close;
    logic [31:0] x_state;
    logic [15:0] state_late0;
    logic [15:0] state_late1;
    logic [15:0] state_late2;

    always_ff @(posedge pipeline_clk) begin
        if (pipeline_clear) begin
            m_op <= OP_NONE;
            b_op <= OP_NONE;
            o_op <= OP_NONE;
            d_op <= OP_NONE;
            x_op <= OP_NONE;
        end else begin
            m_op <= div_op[11];
            b_op <= m_op;
            o_op <= b_op;
            d_op <= o_op;
            x_op <= d_op;
        end
    end

    // Read the inverse-map byte at (cluster, k), one of the sixteen macros
    assign map_read = advance & (div_op[11] == OP_TOKEN);

    always_comb begin
        image_enable = '0;
        image_address = '0;
        if (loading) begin
            image_enable = image_heads ? 16'd0 : {16{image_pending}} & image_pair;
            image_address = image_row;
        end else if (running) begin
            image_enable[div_index[6:3]] = map_read;
            image_address = {div_cluster[11], div_index[11:7]};
        end
    end

    assign image_write = image_pending;

    always_ff @(posedge pipeline_clk) begin
        map_select <= 128'd1 << div_index[6:0];
        m_quotient <= div_quotient[11];
        m_remainder <= div_remainder[11];
        m_cluster <= div_cluster[11];
        m_close <= div_close[11];
    end

    // Select the byte with AND-OR terms of a registered one-hot select, one
    // select bit a byte, so that each macro's terms can be placed at that
    // macro and no select register drives the whole die
    always_comb begin
        map_value = '0;
        for (int m = 0; m < 16; m++) begin
            for (int b = 0; b < 8; b++) begin
                map_value = map_value | ({7{map_select[m][b]}} & image_read_data[64 * m + 8 * b +: 7]);
            end
        end
    end

    // Hold the byte while the pipeline stalls
    always_ff @(posedge core_clk) begin
        if (reset) begin
            map_done <= 1'b0;
            offset_done <= 1'b0;
        end else begin
            map_done <= map_read;
            offset_done <= offset_read;
        end
    end

    always_ff @(posedge core_clk) begin
        if (map_done) begin
            map_hold <= map_value;
        end
    end

    // Take the bucket and upper bit, or on a turn without a token the
    // remainder's high bits with no upper part
    always_ff @(posedge pipeline_clk) begin
        if (m_op != OP_TOKEN) begin
            b_bucket <= m_remainder[11:6];
            b_upper <= 1'b0;
        end else if (map_done) begin
            b_bucket <= map_value[5:0];
            b_upper <= map_value[6];
        end else begin
            b_bucket <= map_hold[5:0];
            b_upper <= map_hold[6];
        end
        b_quotient <= m_quotient;
        b_low <= m_remainder[5:0];
        b_cluster <= m_cluster;
        b_close <= m_close;
    end

    // Read the offset at (cluster, bucket) when the slot lies in the upper part
    assign offset_read = advance & (b_op == OP_TOKEN) & b_upper;

    always_comb begin
        offset_enable = '0;
        offset_address = '0;
        if (loading) begin
            offset_enable = {2{image_pending & image_heads}};
            offset_address = image_row;
        end else if (running) begin
            offset_enable[b_bucket[2]] = offset_read;
            offset_address = {2'd0, b_cluster, b_bucket[5:3]};
        end
    end

    assign offset_write = image_pending;

    logic [1:0] offset_macro;
    logic [3:0] offset_entry;

    always_ff @(posedge pipeline_clk) begin
        offset_macro <= 2'd1 << b_bucket[2];
        offset_entry <= 4'd1 << b_bucket[1:0];
        o_quotient <= b_quotient;
        o_low <= b_low;
        o_bucket <= b_bucket;
        o_upper <= b_upper;
        o_close <= b_close;
    end

    always_comb begin
        offset_value = '0;
        for (int h = 0; h < 2; h++) begin
            for (int e = 0; e < 4; e++) begin
                offset_value = offset_value | ({6{offset_macro[h] & offset_entry[e]}} & offset_read_data[64 * h + 16 * e +: 6]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (offset_done) begin
            offset_hold <= offset_value;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        d_offset <= offset_done ? offset_value : offset_hold;
        d_quotient <= o_quotient;
        d_low <= o_low;
        d_bucket <= o_bucket;
        d_upper <= o_upper;
        d_close <= o_close;
    end

    // Subtract the offset of the upper part
    always_ff @(posedge pipeline_clk) begin
        x_low <= d_low - (d_upper ? d_offset : 6'd0);
        x_quotient <= d_quotient;
        x_bucket <= d_bucket;
        x_close <= d_close;
    end

    assign x_state = {x_quotient, x_bucket, x_low};

    // Keep the low half of each state until the next token of its slot forms
    // its renormalization word
    always_ff @(posedge pipeline_clk) begin
        state_late0 <= x_state[15:0];
        state_late1 <= state_late0;
        state_late2 <= state_late1;
    end

    // Feed the slot bits to the next token's divide as they become known
    assign slot_pair[5] = b_bucket[5:4];
    assign slot_pair[6] = o_bucket[3:2];
    assign slot_pair[7] = d_bucket[1:0];
    assign slot_pair[8] = x_low[5:4];
    assign slot_pair[9] = state_late0[3:2];
    assign slot_pair[10] = state_late1[1:0];

    // Prepend raw bits and renormalization words, once the previous state is whole

    logic [15:0] previous_low;
    logic [31:0] piece_value;
    logic [5:0]  piece_width;

    assign previous_low = div_first[11] ? INITIAL_STATE[15:0] : state_late2;

    always_comb begin
        piece_value = '0;
        piece_width = '0;
        if (div_op[11] == OP_TOKEN) begin
            if (div_renormalize[11]) begin
                piece_value = {2'd0, div_raw[11][13:0], previous_low};
                piece_width = {2'd0, div_raw[11][17:14]} + 6'd16;
            end else begin
                piece_value = {18'd0, div_raw[11][13:0]};
                piece_width = {2'd0, div_raw[11][17:14]};
            end
        end
    end

    logic [1:0]  a1_op;
    logic [31:0] a1_value;
    logic [5:0]  a1_width;
    logic        a1_first;
    logic [1:0]  a2_op;
    logic [31:0] a2_bits;
    logic [5:0]  a2_width;
    logic        a2_first;
    logic        a3_push;
    logic [37:0] a3_addr;
    logic [39:0] a3_payload;

    logic        a2_push;
    logic        start_fresh;

    always_ff @(posedge pipeline_clk) begin
        if (pipeline_clear) begin
            a1_op <= OP_NONE;
            a2_op <= OP_NONE;
            a3_push <= 1'b0;
        end else begin
            a1_op <= div_op[11];
            a2_op <= a1_op;
            a3_push <= a2_push;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        a1_value <= piece_value;
        a1_width <= piece_width;
        a1_first <= div_first[11];
    end

    // Left-align the new bits in 32
    always_ff @(posedge pipeline_clk) begin
        a2_bits <= 32'({a1_value, 32'd0} >> a1_width);
        a2_width <= a1_width;
        a2_first <= a1_first;
    end

    // Insert below the held bits and send whole 32-bit chunks. A group's
    // first token starts from the slot's queued fields. The slot at the bit
    // merge is the slot of the turn.

    logic [31:0] slot_held;
    logic [4:0]  slot_count;
    logic [37:0] slot_addr;
    logic [31:0] held;
    logic [4:0]  held_count;
    logic [37:0] held_addr;
    logic [63:0] merged;
    logic [5:0]  total_bits;
    logic        a2_writes;
    logic        chunk_full;
    logic [31:0] bits_next;

    assign slot_held = ring_held[0];
    assign slot_count = ring_count[0];
    assign slot_addr = ring_addr[0];
    assign start_fresh = (a2_op == OP_TOKEN) & a2_first;
    assign held = start_fresh ? 32'd0 : slot_held;
    assign held_count = start_fresh ? {1'b0, info_padding[turn]} : slot_count;
    assign held_addr = start_fresh ? info_chunk[turn] : slot_addr;
    assign merged = {held, 32'd0} | ({a2_bits, 32'd0} >> held_count);
    assign total_bits = {1'b0, held_count} + a2_width;
    assign chunk_full = total_bits[5];
    assign bits_next = chunk_full ? merged[31:0] : merged[63:32];
    assign a2_writes = advance & (a2_op == OP_TOKEN);
    assign a2_push = (a2_op == OP_TOKEN) & chunk_full;

    always_ff @(posedge pipeline_clk) begin
        a3_addr <= held_addr;
        a3_payload <= {merged[39:32], merged[63:32]};
    end

    // Rotate the slots' stream fields in a ring of eight, in step with the
    // turns, so that position 0 always holds the slot at the bit merge,
    // position 1 the slot at the write stage and position 3 the slot whose
    // state is whole. The count-down borrows into its upper part from a
    // compare of the lower part, so the two halves run side by side.
    always_ff @(posedge pipeline_clk) begin
        for (int k = 2; k < SLOTS - 1; k++) begin
            ring_held[k + 1] <= ring_held[k];
            ring_count[k + 1] <= ring_count[k];
            ring_addr[k + 1] <= ring_addr[k];
            ring_group[k + 1] <= ring_group[k];
        end
        ring_held[0] <= ring_held[SLOTS - 1];
        ring_count[0] <= ring_count[SLOTS - 1];
        ring_addr[0] <= ring_addr[SLOTS - 1];
        ring_group[0] <= ring_group[SLOTS - 1];

        ring_held[1] <= a2_writes ? bits_next : ring_held[0];
        ring_count[1] <= a2_writes ? total_bits[4:0] : ring_count[0];
        ring_addr[1] <= held_addr;
        ring_group[1] <= start_fresh ? info_group[turn] : ring_group[0];

        ring_held[2] <= ring_held[1];
        ring_count[2] <= ring_count[1];
        ring_addr[2][15:0] <= ring_addr[1][15:0] - 16'(a3_push);
        ring_addr[2][37:16] <= ring_addr[1][37:16] - 22'(a3_push & (ring_addr[1][15:0] == 16'd0));
        ring_group[2] <= ring_group[1];
    end

    // Close groups

    logic        close_push;
    logic        close_pop;
    logic        close_head;
    logic        close_tail;
    logic [1:0]  close_entries;
    logic [1:0]  close_step;

    logic [CLOSE_DEPTH-1:0][15:0] close_top;
    logic [CLOSE_DEPTH-1:0][31:0] close_state;
    logic [CLOSE_DEPTH-1:0]       close_flush;
    logic [CLOSE_DEPTH-1:0][37:0] close_addr;
    logic [CLOSE_DEPTH-1:0][15:0] close_group;
    logic [CLOSE_DEPTH-1:0]       close_owned;
    logic [CLOSE_DEPTH-1:0][2:0]  close_slot;

    assign close_room = close_count != 2'(CLOSE_DEPTH);

    // Take the last token's close when its state is whole, three turns after
    // its bit merge, from ring position 3
    assign close_capture = advance & (x_op == OP_TOKEN) & x_close;

    // Count closes from their issue until their beat-1 write is queued
    always_ff @(posedge core_clk) begin
        if (reset | pass_start) begin
            close_count <= '0;
        end else begin
            close_count <= close_count + 2'(close_issue) + 2'(take_empty) - 2'(close_pop);
        end
    end

    // Take the closing group's bits, or an empty group with the initial
    // state alone. The held bits are always 0 or 16 here, because the padding
    // makes the group's raw bits a multiple of 16.
    always_ff @(posedge core_clk) begin
        if (close_capture) begin
            close_top[close_tail] <= ring_held[3][31:16];
            close_state[close_tail] <= x_state;
            close_flush[close_tail] <= ring_count[3][4];
            close_addr[close_tail] <= ring_addr[3];
            close_group[close_tail] <= ring_group[3];
            close_owned[close_tail] <= 1'b1;
            close_slot[close_tail] <= turn - 3'd3;
        end else if (take_empty) begin
            close_top[close_tail] <= '0;
            close_state[close_tail] <= INITIAL_STATE;
            close_flush[close_tail] <= 1'b0;
            close_addr[close_tail] <= ready_chunk;
            close_group[close_tail] <= ready_group;
            close_owned[close_tail] <= 1'b0;
            close_slot[close_tail] <= '0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset | pass_start) begin
            close_head <= 1'b0;
            close_tail <= 1'b0;
            close_entries <= '0;
            close_step <= '0;
        end else begin
            if (close_capture | take_empty) begin
                close_tail <= ~close_tail;
            end
            if (close_pop) begin
                close_head <= ~close_head;
            end
            close_entries <= close_entries + 2'(close_capture | take_empty) - 2'(close_pop);
            if (close_push) begin
                if (close_step == 2'd0) begin
                    close_step <= close_flush[close_head] ? 2'd1 : 2'd2;
                end else if (close_step == 2'd1) begin
                    close_step <= 2'd2;
                end else begin
                    close_step <= 2'd0;
                end
            end
        end
    end

    // Write the last chunk with the final state, the last 16-bit word, then
    // the beat-1 entry with the stream start
    logic [1:0]  close_kind;
    logic [37:0] close_push_addr;
    logic [39:0] close_payload;
    logic [37:0] head_addr_less;
    logic [31:0] head_chunk;
    logic [34:0] table_line;

    assign head_chunk = close_flush[close_head] ? {close_top[close_head], close_state[close_head][31:16]}
                                                : close_state[close_head];
    // Form the head's table line and its address less one in steps of half
    // width, since the head can wait. The word and beat-1 writes wait until
    // the head has stood for three cycles.
    logic [1:0]  head_age;
    logic [15:0] head_group;
    logic [16:0] line_low;
    logic [16:0] less_low;

    always_ff @(posedge core_clk) begin
        if (reset | pass_start | close_pop | (close_entries == 2'd0)) begin
            head_age <= '0;
        end else if (head_age != 2'd3) begin
            head_age <= head_age + 2'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        head_group <= close_group[close_head];
        line_low <= {1'b0, group_table_base[20:5]} + {1'b0, head_group};
        less_low <= {1'b0, close_addr[close_head][15:0]} - 17'd1;
        table_line <= {group_table_base[39:21] + 19'(line_low[16]), line_low[15:0]};
        head_addr_less <= {close_addr[close_head][37:16] - 22'(less_low[16]), less_low[15:0]};
    end

    always_comb begin
        case (close_step)
            2'd0: begin
                close_kind = PUSH_CHUNK;
                close_push_addr = close_addr[close_head];
                close_payload = {head_chunk[7:0], head_chunk};
            end
            2'd1: begin
                close_kind = PUSH_WORD;
                close_push_addr = head_addr_less;
                close_payload = {8'd0, close_state[close_head][15:0], 16'd0};
            end
            default: begin
                close_kind = PUSH_TABLE;
                close_push_addr = {table_line, 1'b1, 2'd0};
                close_payload = close_flush[close_head] ? {head_addr_less, 2'b10} : {close_addr[close_head], 2'b00};
            end
        endcase
    end

    // Queue writes for the AXI master, one beat a request

    logic [1:0][79:0] queue_entries;
    logic       queue_head;
    logic       queue_tail;
    logic       queue_sent;
    logic [1:0] queue_unsent;
    logic       queue_push;
    logic       queue_pop;
    logic       queue_room;
    logic [37:0] head_addr;
    logic [39:0] head_payload;
    logic [1:0]  head_kind;
    logic [37:0] sent_addr;
    logic [1:0]  sent_kind;
    logic [39:0] sent_payload;

    // Let the closer push only in cycles without a chunk from the pipeline
    assign queue_room = (queue_count != 2'd2) | queue_pop;
    assign close_push = running & (close_entries != 2'd0) & ((close_step == 2'd0) | (head_age == 2'd3)) & ~a3_push & queue_room;
    assign close_pop = close_push & (close_step == 2'd2);
    assign queue_push = (advance & a3_push) | close_push;
    assign stall = a3_push & ~queue_room;
    assign queue_pop = wr1_data_valid & wr1_data_ready;

    // Requests may run one entry ahead of the data
    assign {head_addr, head_kind, head_payload} = queue_entries[queue_sent];
    assign {sent_addr, sent_kind, sent_payload} = queue_entries[queue_head];
    assign wr1_req_valid = queue_unsent != 2'd0;
    assign wr1_req_addr = {head_addr[37:2], 4'd0};
    assign wr1_req_beats = 3'd1;
    assign wr1_data_valid = queue_count != queue_unsent;

    // Repeat the chunk in every word lane and let the strobes choose
    always_comb begin
        wr1_data = {sent_payload[31:8], sent_payload[39:0], sent_payload[31:8], sent_payload[7:0], sent_payload[31:0]};
        wr1_strb = 16'(4'hF) << {sent_addr[1:0], 2'd0};
        case (sent_kind)
            PUSH_WORD: wr1_strb = 16'(4'hC) << {sent_addr[1:0], 2'd0};
            PUSH_TABLE: begin
                wr1_data[127:104] = '0;
                wr1_data[63:40] = '0;
                wr1_strb = 16'hFFE0;
            end
            default: ;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (queue_push) begin
            if (close_push) begin
                queue_entries[queue_tail] <= {close_push_addr, close_kind, close_payload};
            end else begin
                queue_entries[queue_tail] <= {a3_addr, PUSH_CHUNK, a3_payload};
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            queue_sent <= 1'b0;
            queue_count <= '0;
            queue_unsent <= '0;
            writes_open <= '0;
        end else begin
            if (queue_push) begin
                queue_tail <= ~queue_tail;
            end
            if (queue_pop) begin
                queue_head <= ~queue_head;
            end
            if (wr1_req_valid & wr1_req_ready) begin
                queue_sent <= ~queue_sent;
            end
            queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
            queue_unsent <= queue_unsent + 2'(queue_push) - 2'(wr1_req_valid & wr1_req_ready);
            writes_open <= writes_open + 6'(wr1_req_valid & wr1_req_ready) - 6'(wr1_done);
        end
    end

    // Update each slot

    logic        request_load;
    logic [36:0] pair_update;

    assign request_load = pick_load & ~pick_table & ~pick_image;

    // Share one bus for takes and pointer updates, which never fall in one cycle
    assign pair_update = take ? ready_pair : request_pair_next;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic issue_here;
        logic token_here;
        logic take_here;
        logic request_here;
        logic receive_here;
        logic consume_cell;
        logic close_here;

        assign issue_here = advance & (turn == 3'(s));
        assign token_here = issue_here & (issue_op == OP_TOKEN);
        assign take_here = take & (take_slot == 3'(s));
        assign request_here = request_load & (pick_slot == 3'(s));
        assign receive_here = receive_records & (tag_slot == 3'(s));
        assign consume_cell = token_here & issue_cell_done;
        assign close_here = close_pop & close_owned[close_head] & (close_slot[close_head] == 3'(s));

        // Move through the groups of the slot
        always_ff @(posedge core_clk) begin
            if (reset | pass_start) begin
                active[s] <= 1'b0;
                queued[s] <= 1'b0;
                info_pending[s] <= 1'b0;
                slot_closes[s] <= '0;
                request_more[s] <= 1'b0;
            end else begin
                if (take_here) begin
                    queued[s] <= 1'b1;
                end else if (token_here & issue_first) begin
                    queued[s] <= 1'b0;
                end
                if (token_here) begin
                    active[s] <= ~issue_last;
                end
                if (take_here) begin
                    info_pending[s] <= 1'b1;
                end else if (a2_writes & start_fresh & (turn == 3'(s))) begin
                    info_pending[s] <= 1'b0;
                end
                slot_closes[s] <= slot_closes[s] + 2'(token_here & issue_last) - 2'(close_here);
                if (take_here) begin
                    request_more[s] <= 1'b1;
                end else if (request_here & picked_final) begin
                    request_more[s] <= 1'b0;
                end
            end
        end

        // Count the cells requested and the cells arrived, across groups
        always_ff @(posedge core_clk) begin
            if (reset | pass_start) begin
                cells_ready[s] <= '0;
                cells_reserved[s] <= '0;
                fill_cell[s] <= '0;
                write_cell[s] <= '0;
                read_cell[s] <= '0;
            end else begin
                cells_ready[s] <= cells_ready[s] + 2'(receive_here) - 2'(consume_cell);
                cells_reserved[s] <= cells_reserved[s] + 2'(request_here) - 2'(consume_cell);
                if (receive_here) begin
                    fill_cell[s] <= cell_next(fill_cell[s]);
                end
                if (request_here) begin
                    write_cell[s] <= cell_next(write_cell[s]);
                end
                if (consume_cell) begin
                    read_cell[s] <= cell_next(read_cell[s]);
                end
            end
        end

        // Mark the cell that holds a group's bottom pair, writing by the
        // three cell codes so that code 3 writes nothing
        always_ff @(posedge core_clk) begin
            for (int c = 0; c < CELLS; c++) begin
                if (request_here && write_cell[s] == 2'(c)) begin
                    cell_last[s][c] <= picked_final;
                end
            end
        end

        // Start a group's top pair at its first record, which skips the
        // padding record of an odd token count
        always_ff @(posedge core_clk) begin
            if (take_here & ~active[s]) begin
                read_lane[s] <= ready_lane;
            end else if (token_here) begin
                read_lane[s] <= (issue_last & queued[s] & ~issue_first) ? info_lane[s] : ~read_lane[s];
            end
        end

        // Take a new group or a counted-down pointer into the pair pointer,
        // and the group's stream fields into the queued fields
        always_ff @(posedge core_clk) begin
            if (take_here | (update_valid & (update_slot == 3'(s)))) begin
                request_pair[s] <= pair_update;
            end
            if (take_here) begin
                request_first[s] <= ready_first;
                info_lane[s] <= ready_lane;
                info_padding[s] <= ready_padding;
                info_chunk[s] <= ready_chunk;
                info_group[s] <= ready_group;
            end
        end
    end

endmodule
