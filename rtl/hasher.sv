// Even-position hasher and search allocation, two positions a cycle

module hasher #(
    parameter int SEARCHES = 16
) (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          parse_start,

    input  logic [351:0]  ring_hash,
    input  logic [47:0]   ring_count,
    input  logic [15:0]   ring_last,
    input  logic [207:0]  ring_offset,
    input  logic [13:0]   write_word,
    input  logic [15:0]   resolved,

    output logic [1:0]    alloc_valid,
    input  logic          alloc_ready,
    output logic [31:0]   alloc_position,
    output logic [21:0]   alloc_hash,
    output logic [1:0]    alloc_has_hash,
    output logic [7:0]    alloc_left,
    output logic [25:0]   alloc_limit
);

    logic [15:0] next_position;
    logic [15:0] resolved_even;
    logic [13:0] resolved_word;
    logic [15:0] first;
    logic [15:0] position [0:1];
    logic [1:0]  in_range;
    logic [1:0]  known;
    logic [3:0]  left     [0:1];
    logic [10:0] hash     [0:1];
    logic [12:0] limit    [0:1];
    logic [1:0]  take;
    logic [1:0]  pending;
    logic [1:0]  stale;
    logic        held;

    assign resolved_even = {resolved[15:1], 1'b0};
    assign resolved_word = resolved[15:2];

    // skip positions that a copy has already covered
    // Word checks use offsets from the parse position, which stay below 20 for
    // every position in range, instead of subtracting whole word addresses.
    logic [15:0] gap;
    logic [15:0] ahead;
    logic [13:0] written;

    assign gap         = next_position - resolved_even;
    assign ahead       = gap[15] ? 16'd0 : gap;
    assign written     = write_word - resolved_word;
    assign first       = gap[15] ? resolved_even : next_position;
    assign position[0] = first;
    assign position[1] = first + 16'd2;

    for (genvar s = 0; s < 2; s++) begin : gen_slot
        logic [12:0] offset;

        logic [15:0] relative;

        assign relative    = ahead + 16'(2 * s);
        assign in_range[s] = (relative < 16'(2 * SEARCHES));

        // find the residuals left in the group, up to twelve
        always_comb begin
            logic        decided;
            logic [13:0] word;
            logic [2:0]  count;
            logic [4:0]  reach;
            known[s] = 1'b0;
            left[s]  = 4'd12;
            decided  = 1'b0;
            for (int k = 0; k < 4; k++) begin
                word  = position[s][15:2] + 14'(k);
                count = ring_count[word[3:0] * 3 +: 3];
                reach = 5'(4 * k) + {2'd0, count} - {3'd0, position[s][1], 1'b0};
                if (!decided) begin
                    if (14'(({resolved[1], 1'b0} + relative) >> 2) + 14'(k) >= written) begin
                        decided = 1'b1;
                    end else if (ring_last[word[3:0]]) begin
                        decided  = 1'b1;
                        known[s] = 1'b1;
                        if (5'(4 * k) + {2'd0, count} <= {3'd0, position[s][1], 1'b0})
                            left[s] = 4'd0;
                        else if (reach < 5'd12)
                            left[s] = reach[3:0];
                    end else if (5'(4 * k + 4) - {3'd0, position[s][1], 1'b0} >= 5'd12) begin
                        decided  = 1'b1;
                        known[s] = 1'b1;
                    end
                end
            end
        end

        // take the hash that ingress made for the position
        assign hash[s] = ring_hash[position[s][5:1] * 11 +: 11];

        assign offset   = ring_offset[position[s][5:2] * 13 +: 13];
        assign limit[s] = (offset == 13'd8128) ? 13'd8128 : offset + {11'd0, position[s][1], 1'b0};

        assign stale[s]       = 16'(alloc_position[s * 16 +: 16] - resolved_even) >= 16'h8000;
        assign alloc_valid[s] = pending[s] && !stale[s];
    end

    // hold one pair of allocations until taken
    assign held    = (|alloc_valid) && !alloc_ready;
    assign take[0] = !held && in_range[0] && known[0];
    assign take[1] = take[0] && in_range[1] && known[1];

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            pending       <= 2'b00;
            next_position <= 16'd0;
        end else if (!held) begin
            pending <= take;
            if (take[1])
                next_position <= first + 16'd4;
            else if (take[0])
                next_position <= first + 16'd2;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int s = 0; s < 2; s++) begin
            if (take[s]) begin
                alloc_position[s * 16 +: 16] <= position[s];
                alloc_hash[s * 11 +: 11]     <= hash[s];
                alloc_has_hash[s]            <= (left[s] >= 4'd4);
                alloc_left[s * 4 +: 4]       <= left[s];
                alloc_limit[s * 13 +: 13]    <= limit[s];
            end
        end
    end

endmodule
