// Residual ingress and lookahead

module ingress (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          core_rst_n,
    input  logic          scan_en,
    input  logic          ready,

    input  logic          s_axis_tvalid,
    output logic          s_axis_tready,
    input  logic [63:0]   s_axis_tdata,
    input  logic [7:0]    s_axis_tkeep,
    input  logic          s_axis_tlast,

    input  logic          parse_start,
    input  logic [15:0]   group_count,
    input  logic          clearing,
    input  logic [13:0]   resolved_word,

    output logic          window_write_valid,
    output logic [13:0]   window_write_word,
    output logic [63:0]   window_write_data,

    output logic [1023:0] ring_data,
    output logic [47:0]   ring_count,
    output logic [15:0]   ring_last,
    output logic [207:0]  ring_offset,
    output logic [415:0]  ring_pair,
    output logic [13:0]   write_word,

    output logic          group_valid,
    output logic [31:0]   group_length,
    input  logic          group_pop
);

    localparam int GROUP_SLOTS = 8;

    // skid buffer
    logic [72:0] skid_entry [0:1];
    logic        skid_head;
    logic [1:0]  skid_count;
    logic        skid_push;
    logic        skid_pop;
    logic [1:0]  skid_count_next;
    logic        taking;
    logic [15:0] groups_taken;
    logic        last_group_beat;

    // beat decode
    logic [63:0] beat_data;
    logic [7:0]  beat_keep;
    logic        beat_last;
    logic [2:0]  beat_count;
    logic        ring_space;
    logic        queue_space;
    logic [31:0] group_residuals;
    logic [29:0] group_beats;
    logic [29:0] group_beats_next;
    logic [31:0] group_total;

    // group queue
    logic [31:0] group_entry [0:GROUP_SLOTS-1];
    logic [2:0]  group_head;
    logic [2:0]  group_tail;
    logic [3:0]  group_fill;
    logic        group_push;

    assign skid_push = s_axis_tvalid && s_axis_tready;
    assign last_group_beat = skid_push && s_axis_tlast && (groups_taken + 16'd1 == group_count);

    // decode the oldest beat
    assign beat_data = skid_entry[skid_head][63:0];
    assign beat_keep = skid_entry[skid_head][71:64];
    assign beat_last = skid_entry[skid_head][72];

    always_comb begin
        beat_count = 3'd4;
        if (beat_last) begin
            if (beat_keep[1:0] != 2'b11)
                beat_count = 3'd0;
            else if (beat_keep[3:2] != 2'b11)
                beat_count = 3'd1;
            else if (beat_keep[5:4] != 2'b11)
                beat_count = 3'd2;
            else if (beat_keep[7:6] != 2'b11)
                beat_count = 3'd3;
        end
    end

    // take a beat only while its word is fewer than 16 words ahead of the parse
    assign ring_space = (14'(write_word - resolved_word) < 14'd16);
    assign queue_space = (group_fill < 4'(GROUP_SLOTS));

    always_comb begin
        skid_pop = 1'b0;
        if (skid_count != 2'd0) begin
            if (beat_count == 3'd0)
                skid_pop = queue_space;
            else
                skid_pop = ring_space && (queue_space || !beat_last);
        end
    end

    assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
    assign group_push = skid_pop && beat_last;

    // hold the port ready in a register
    always_ff @(posedge core_clk) begin
        if (!core_rst_n || reset)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= ready && !clearing && !parse_start && taking && !last_group_beat
                             && (skid_count_next < 2'd2);
    end

    // count groups at the port
    always_ff @(posedge core_clk) begin
        if (reset) begin
            taking       <= 1'b0;
            groups_taken <= 16'd0;
        end else if (parse_start) begin
            taking       <= (group_count != 16'd0);
            groups_taken <= 16'd0;
        end else if (skid_push && s_axis_tlast) begin
            groups_taken <= groups_taken + 16'd1;
            if (last_group_beat)
                taking <= 1'b0;
        end
    end

    // fill and drain the skid buffer
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            skid_head  <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
            if (skid_pop)
                skid_head <= !skid_head;
        end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_skid
        logic skid_clk;

        clock_gate u_skid_gate (
            .clk      (core_clk),
            .enable   (skid_push && (skid_head ^ skid_count[0]) == 1'(k)),
            .scan_en  (scan_en),
            .gated_clk(skid_clk)
        );

        always_ff @(posedge skid_clk) begin
            skid_entry[k] <= {s_axis_tlast, s_axis_tkeep, s_axis_tdata};
        end
    end

    // write the window word and the lookahead
    assign window_write_valid = skid_pop && (beat_count != 3'd0);
    assign window_write_word  = write_word;
    assign window_write_data  = beat_data;

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            write_word      <= 14'd0;
            group_beats     <= 30'd0;
        end else if (skid_pop) begin
            if (beat_count != 3'd0)
                write_word <= write_word + 14'd1;
            if (beat_last)
                group_beats <= 30'd0;
            else
                group_beats <= group_beats_next;
        end
    end

    // resolve the pairs of a word
    // A word's positions 1 to 3 hash residuals of the next word of its group, so
    // its two pairs are resolved when that word is written, from the previous beat
    // held here. A tlast word has no next word and is resolved from its own beat.
    // Each pair gets {valid, select, hash of the searched position}.
    function automatic logic [15:0] rotl(input logic [15:0] value, input int amount);
        rotl = (value << amount) | (value >> (16 - amount));
    endfunction

    function automatic logic [10:0] hash_of(input logic [63:0] residuals);
        logic [15:0] mixed;
        mixed = residuals[15:0] ^ rotl(residuals[31:16], 5) ^ rotl(residuals[47:32], 10)
                ^ rotl(residuals[63:48], 15);
        hash_of = mixed[10:0] ^ {6'd0, mixed[15:11]};
    endfunction

    function automatic logic [15:0] key_of(input logic [63:0] residuals);
        key_of = rotl(residuals[15:0], 3) ^ rotl(residuals[31:16], 9) ^ rotl(residuals[47:32], 14)
                 ^ rotl(residuals[63:48], 4) ^ {8'd0, residuals[63:56]};
    endfunction

    logic [63:0]  previous_beat;
    logic         previous_open;
    logic         resolve_previous;
    logic         resolve_own;
    logic [127:0] joined;
    logic [10:0]  joined_hash [0:3];
    logic [15:0]  joined_key  [0:3];
    logic [2:0]   next_count;
    logic [25:0]  previous_pairs;
    logic [25:0]  own_pairs;

    assign joined     = {beat_data, previous_beat};
    assign next_count = beat_last ? beat_count : 3'd4;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            joined_hash[k] = hash_of(joined[16 * k +: 64]);
            joined_key[k]  = key_of(joined[16 * k +: 64]);
        end
    end

    // position k of the previous word has a hash when k <= the next word's count
    always_comb begin
        logic select_low;
        logic select_high;
        select_low  = next_count >= 3'd1 && joined_key[1] < joined_key[0];
        select_high = next_count >= 3'd3 && joined_key[3] < joined_key[2];
        previous_pairs[12:0]  = {1'b1, select_low, select_low ? joined_hash[1] : joined_hash[0]};
        previous_pairs[25:13] = {next_count >= 3'd2, select_high, select_high ? joined_hash[3] : joined_hash[2]};
        own_pairs             = {13'd0, beat_count == 3'd4, 1'b0, hash_of(beat_data)};
    end

    assign resolve_previous = skid_pop && previous_open && (beat_count != 3'd0 || beat_last);
    assign resolve_own      = window_write_valid && beat_last;

    // A tlast beat without residuals writes no word, so it marks the group's last
    // written word as the group's end instead. That word is the one before
    // write_word, and it is marked in the cycle after the beat, before the first
    // word of the next group is written.
    logic end_previous;

    assign end_previous = skid_pop && previous_open && beat_last && (beat_count == 3'd0);

    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            previous_open <= 1'b0;
        else if (skid_pop)
            previous_open <= beat_count != 3'd0 && !beat_last;
    end

    always_ff @(posedge core_clk) begin
        if (window_write_valid)
            previous_beat <= beat_data;
    end

    // count the beats of the group in three pieces
    // Each piece steps on the all-ones flag of the pieces below, so the counter
    // is never one long carry chain. A full beat adds four residuals, so a
    // group's length is the beat count with the last beat's residuals added.
    always_comb begin
        logic low_full;
        logic middle_full;
        low_full    = &group_beats[9:0];
        middle_full = &group_beats[19:10];
        group_beats_next[9:0]   = group_beats[9:0] + 10'd1;
        group_beats_next[19:10] = low_full ? group_beats[19:10] + 10'd1 : group_beats[19:10];
        group_beats_next[29:20] = (low_full && middle_full) ? group_beats[29:20] + 10'd1 : group_beats[29:20];
    end

    assign group_residuals = {group_beats, 2'b00};
    assign group_total     = (beat_count == 3'd4) ? {group_beats_next, 2'b00} : {group_beats, beat_count[1:0]};

    for (genvar w = 0; w < 16; w++) begin : gen_ring
        logic        ring_clk;
        logic        last_clk;
        logic [63:0] word_data;
        logic [2:0]  word_count;
        logic        word_last;
        logic [12:0] word_offset;
        logic [25:0] word_pairs;
        logic        pair_clk;
        logic        own_slot;

        clock_gate u_ring_gate (
            .clk      (core_clk),
            .enable   (window_write_valid && write_word[3:0] == 4'(w)),
            .scan_en  (scan_en),
            .gated_clk(ring_clk)
        );

        // The offset is capped at 8,129, one above the distance limit, so that the
        // one-earlier guard d < o stays exact at the cap.
        always_ff @(posedge ring_clk) begin
            word_data   <= beat_data;
            word_count  <= beat_count;
            word_offset <= (group_residuals >= 32'd8129) ? 13'd8129 : group_residuals[12:0];
        end

        assign own_slot = write_word[3:0] == 4'(w);

        // the end mark is written with the word, or later by an empty tlast beat
        clock_gate u_last_gate (
            .clk      (core_clk),
            .enable   ((window_write_valid && own_slot) || (end_previous && write_word[3:0] == 4'(w + 1))),
            .scan_en  (scan_en),
            .gated_clk(last_clk)
        );

        always_ff @(posedge last_clk) begin
            word_last <= own_slot ? beat_last : 1'b1;
        end

        clock_gate u_pair_gate (
            .clk      (core_clk),
            .enable   ((resolve_own && own_slot) || (resolve_previous && write_word[3:0] == 4'(w + 1))),
            .scan_en  (scan_en),
            .gated_clk(pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            word_pairs <= own_slot ? own_pairs : previous_pairs;
        end

        assign ring_data[w * 64 +: 64]   = word_data;
        assign ring_count[w * 3 +: 3]    = word_count;
        assign ring_last[w]              = word_last;
        assign ring_offset[w * 13 +: 13] = word_offset;
        assign ring_pair[w * 26 +: 26]   = word_pairs;
    end

    // queue finished group lengths
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            group_head <= 3'd0;
            group_tail <= 3'd0;
            group_fill <= 4'd0;
        end else begin
            if (group_push)
                group_tail <= group_tail + 3'd1;
            if (group_pop)
                group_head <= group_head + 3'd1;
            group_fill <= group_fill + 4'(group_push) - 4'(group_pop);
        end
    end

    for (genvar g = 0; g < GROUP_SLOTS; g++) begin : gen_group
        logic group_clk;

        clock_gate u_group_gate (
            .clk      (core_clk),
            .enable   (group_push && group_tail == 3'(g)),
            .scan_en  (scan_en),
            .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk) begin
            group_entry[g] <= group_total;
        end
    end

    // keep the oldest length in a register, taking a push into the emptied head
    logic [2:0] head_next;

    assign head_next   = group_pop ? group_head + 3'd1 : group_head;
    assign group_valid = (group_fill != 4'd0);

    always_ff @(posedge core_clk) begin
        if (group_push && group_tail == head_next)
            group_length <= group_total;
        else
            group_length <= group_entry[head_next];
    end

endmodule
