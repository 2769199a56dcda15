// Even-position hasher and search allocation

module hasher (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          parse_start,

    input  logic [1023:0] ring_data,
    input  logic [47:0]   ring_count,
    input  logic [15:0]   ring_last,
    input  logic [207:0]  ring_offset,
    input  logic [13:0]   write_word,
    input  logic [15:0]   resolved,

    output logic          alloc_valid,
    input  logic          alloc_ready,
    output logic [15:0]   alloc_position,
    output logic [10:0]   alloc_hash,
    output logic          alloc_has_hash,
    output logic [3:0]    alloc_left,
    output logic [12:0]   alloc_limit
);

    logic [15:0] next_position;
    logic [15:0] resolved_even;
    logic [13:0] resolved_word;
    logic [15:0] position;
    logic        in_range;
    logic        held;
    logic        stale;
    logic        load;
    logic        pending;

    logic [13:0] word0;
    logic [13:0] word1;
    logic [13:0] word2;
    logic        valid0;
    logic        valid1;
    logic        valid2;
    logic [2:0]  count0;
    logic [2:0]  count1;
    logic [2:0]  count2;
    logic        known;
    logic [3:0]  left;
    logic [15:0] x0;
    logic [15:0] x1;
    logic [15:0] x2;
    logic [15:0] x3;
    logic [15:0] mixed;
    logic [12:0] offset;

    assign resolved_even = {resolved[15:1], 1'b0};
    assign resolved_word = resolved[15:2];

    // skip positions that a copy has already covered
    assign position = next_position - resolved_even >= 16'h8000 ? resolved_even : next_position;
    assign in_range = (16'(position - resolved_even) < 16'd32);

    // find the residuals left in the group, up to eight
    assign word0 = position[15:2];
    assign word1 = word0 + 14'd1;
    assign word2 = word0 + 14'd2;
    assign valid0 = 14'(word0 - resolved_word) < 14'(write_word - resolved_word);
    assign valid1 = 14'(word1 - resolved_word) < 14'(write_word - resolved_word);
    assign valid2 = 14'(word2 - resolved_word) < 14'(write_word - resolved_word);
    assign count0 = ring_count[word0[3:0] * 3 +: 3];
    assign count1 = ring_count[word1[3:0] * 3 +: 3];
    assign count2 = ring_count[word2[3:0] * 3 +: 3];

    always_comb begin
        known = 1'b0;
        left  = 4'd8;
        if (valid0) begin
            if (ring_last[word0[3:0]]) begin
                known = 1'b1;
                left  = (count0 > {1'b0, position[1], 1'b0}) ? 4'(count0 - {1'b0, position[1], 1'b0}) : 4'd0;
            end else if (valid1) begin
                if (ring_last[word1[3:0]]) begin
                    known = 1'b1;
                    left  = position[1] ? 4'(4'd2 + count1) : 4'(4'd4 + count1);
                    if (left > 4'd8)
                        left = 4'd8;
                end else if (!position[1]) begin
                    known = 1'b1;
                end else if (valid2) begin
                    known = 1'b1;
                    if (ring_last[word2[3:0]] && count2 < 3'd2)
                        left = 4'(4'd6 + count2);
                end
            end
        end
    end

    // hash four residuals
    assign x0 = ring_data[{position[5:0] + 6'd0, 4'd0} +: 16];
    assign x1 = ring_data[{position[5:0] + 6'd1, 4'd0} +: 16];
    assign x2 = ring_data[{position[5:0] + 6'd2, 4'd0} +: 16];
    assign x3 = ring_data[{position[5:0] + 6'd3, 4'd0} +: 16];
    assign mixed = x0 ^ {x1[10:0], x1[15:11]} ^ {x2[5:0], x2[15:6]} ^ {x3[0], x3[15:1]};

    assign offset = ring_offset[word0[3:0] * 13 +: 13];

    // hold one allocation until taken
    assign stale = 16'(alloc_position - resolved_even) >= 16'h8000;
    assign alloc_valid = pending && !stale;
    assign held  = alloc_valid && !alloc_ready;
    assign load  = !held && in_range && known;

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            pending       <= 1'b0;
            next_position <= 16'd0;
        end else if (!held) begin
            pending <= load;
            if (load)
                next_position <= position + 16'd2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (load) begin
            alloc_position <= position;
            alloc_hash     <= mixed[10:0] ^ {6'd0, mixed[15:11]};
            alloc_has_hash <= (left >= 4'd4);
            alloc_left     <= left;
            alloc_limit    <= (offset == 13'd8128) ? 13'd8128 : offset + {11'd0, position[1], 1'b0};
        end
    end

endmodule
