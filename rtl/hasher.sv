// Pair allocation, two pairs a cycle

module hasher #(
    parameter int SEARCHES = 16
) (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          parse_start,

    input  logic [415:0]  ring_pair,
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
    output logic [25:0]   alloc_origin
);

    logic [15:0] next_position;
    logic [15:0] resolved_even;
    logic [15:0] position [0:1];
    logic [1:0]  in_range;
    logic [1:0]  known;
    logic [3:0]  left     [0:1];
    logic [10:0] hash     [0:1];
    logic [12:0] origin   [0:1];
    logic [1:0]  searched;
    logic [1:0]  take;
    logic [1:0]  pending;
    logic [1:0]  stale;
    logic        held;

    assign resolved_even = {resolved[15:1], 1'b0};

    // skip positions that a copy has already covered
    logic [15:0] gap;
    logic        behind;

    assign gap    = next_position - resolved_even;
    assign behind = gap[15];

    // Both starts are worked out in full, the next position (branch 0) and the
    // parse position (branch 1), and only the result is picked by the late
    // compare of the two.
    logic [15:0] start    [0:3];
    logic [1:0]  start_known [0:1];
    logic [3:0]  start_left  [0:3];
    logic [10:0] start_hash  [0:3];
    logic [15:0] start_after [0:1];
    logic [12:0] start_origin [0:3];
    logic [15:0] start_pick  [0:3];
    logic [1:0]  start_valid [0:1];

    for (genvar b = 0; b < 2; b++) begin : gen_branch
        for (genvar s = 0; s < 2; s++) begin : gen_slot
            logic [15:0] base;
            logic [5:0]  unwritten;
            logic [12:0] offset;

            assign base           = (b == 0) ? next_position : resolved_even;
            assign start[b * 2 + s] = base + 16'(2 * s);
            if (s == 1) begin : gen_after
                assign start_after[b] = base + 16'd4;
            end
            // Words written past the start stay within 20 either way, so six bits of the
            // difference are enough.
            assign unwritten      = write_word[5:0] - start[b * 2 + s][7:2];

            // find the residuals left in the group from the searched position, up to twelve
            // A pair is known once the words through its position + 11 are written, or
            // its group's tlast word, which also means that its selection is written.
            logic [12:0] pair_fields;
            logic [15:0] pick;

            assign pair_fields       = ring_pair[start[b * 2 + s][5:2] * 26 + 13 * start[b * 2 + s][1] +: 13];
            assign pick              = {start[b * 2 + s][15:1], pair_fields[11]};
            assign start_pick[b * 2 + s] = pick;
            assign start_valid[b][s] = pair_fields[12];

            always_comb begin
                logic        decided;
                logic [13:0] word;
                logic [2:0]  count;
                logic [4:0]  reach;
                start_known[b][s] = 1'b0;
                start_left[b * 2 + s] = 4'd12;
                decided           = 1'b0;
                for (int k = 0; k < 4; k++) begin
                    word  = start[b * 2 + s][15:2] + 14'(k);
                    count = ring_count[word[3:0] * 3 +: 3];
                    reach = 5'(4 * k) + {2'd0, count} - {3'd0, pick[1:0]};
                    if (!decided) begin
                        if ($signed(unwritten - 6'(k)) <= 6'sd0) begin
                            decided = 1'b1;
                        end else if (ring_last[word[3:0]]) begin
                            decided           = 1'b1;
                            start_known[b][s] = 1'b1;
                            if (5'(4 * k) + {2'd0, count} <= {3'd0, pick[1:0]})
                                start_left[b * 2 + s] = 4'd0;
                            else if (reach < 5'd12)
                                start_left[b * 2 + s] = reach[3:0];
                        end else if (5'(4 * k + 4) - {3'd0, pick[1:0]} >= 5'd12) begin
                            decided           = 1'b1;
                            start_known[b][s] = 1'b1;
                        end
                    end
                end
            end

            assign start_hash[b * 2 + s] = pair_fields[10:0];

            // the group offset of the searched position, capped at 8,129
            assign offset = ring_offset[start[b * 2 + s][5:2] * 13 +: 13];
            always_comb begin
                if (offset >= 13'd8128)
                    start_origin[b * 2 + s] = (offset == 13'd8128 && pick[1:0] == 2'd0) ? 13'd8128 : 13'd8129;
                else
                    start_origin[b * 2 + s] = offset + {11'd0, pick[1:0]};
            end
        end
    end

    // pick the branch
    for (genvar s = 0; s < 2; s++) begin : gen_pick
        assign position[s] = start[behind * 2 + s];
        assign known[s]    = start_known[behind][s];
        assign left[s]     = start_left[behind * 2 + s];
        assign hash[s]     = start_hash[behind * 2 + s];
        assign origin[s]   = start_origin[behind * 2 + s];
        // A pair whose searched position the parse has passed is kept without its search,
        // so that the selector still sees the other position of the pair.
        assign searched[s] = start_valid[behind][s] && !(s == 0 && (behind || gap == 16'd0) && resolved[0] && !start_pick[behind * 2 + s][0]);
        assign in_range[s] = behind || (16'(gap + 16'(2 * s)) < 16'(2 * SEARCHES));

        assign stale[s]       = 16'({alloc_position[s * 16 + 1 +: 15], 1'b0} - resolved_even) >= 16'h8000;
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
                next_position <= start_after[behind];
            else if (take[0])
                next_position <= start[behind * 2 + 1];
        end
    end

    always_ff @(posedge core_clk) begin
        for (int s = 0; s < 2; s++) begin
            if (take[s]) begin
                alloc_position[s * 16 +: 16] <= start_pick[behind * 2 + s];
                alloc_hash[s * 11 +: 11]     <= hash[s];
                alloc_has_hash[s]            <= searched[s] && (left[s] >= 4'd4);
                alloc_left[s * 4 +: 4]       <= left[s];
                alloc_origin[s * 13 +: 13]   <= origin[s];
            end
        end
    end

endmodule
