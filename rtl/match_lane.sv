// Match lane: two interleaved chain walks and the candidate compare

module match_lane (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          parse_start,
    input  logic [15:0]   resolved,

    input  logic          dispatch_valid,
    input  logic          dispatch_context,
    input  logic [15:0]   dispatch_position,
    input  logic [10:0]   dispatch_hash,
    input  logic [15:0]   dispatch_start,
    input  logic [12:0]   dispatch_limit,
    input  logic [3:0]    dispatch_left,
    input  logic [127:0]  dispatch_symbols,

    input  logic          restart_valid,
    input  logic [10:0]   restart_hash,
    input  logic [15:0]   restart_position,

    input  logic          assembly_valid,
    input  logic [13:0]   assembly_word,
    input  logic [63:0]   assembly_data,
    input  logic          chain_write_valid,
    input  logic [13:0]   chain_write_word,
    input  logic [63:0]   chain_write_data,

    output logic          chain_request,
    output logic [13:0]   chain_word,
    input  logic          chain_grant,
    input  logic [63:0]   chain_read_data,
    output logic          window_request,
    output logic [13:0]   window_word,
    input  logic          window_grant,
    input  logic [63:0]   window_read_data,

    output logic [1:0]    busy,
    output logic [1:0]    result_valid,
    output logic [31:0]   result_position,
    output logic [7:0]    result_length,
    output logic [25:0]   result_distance,
    output logic [7:0]    result_count
);

    localparam int OPS = 4;

    // accept rule
    function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
        accept = (length >= 4'd4);
    endfunction

    logic [15:0] resolved_even;
    assign resolved_even = {resolved[15:1], 1'b0};

    // walk contexts
    logic [15:0]  position  [0:1];
    logic [10:0]  hash      [0:1];
    logic [12:0]  limit     [0:1];
    logic [3:0]   left      [0:1];
    logic [127:0] symbols   [0:1];
    logic [15:0]  candidate [0:1];
    logic [1:0]   fresh;
    logic [1:0]   need_read;
    logic [1:0]   reading;
    logic [1:0]   stopped;
    logic [3:0]   count     [0:1];
    logic [12:0]  last_distance [0:1];
    logic [3:0]   best_length   [0:1];
    logic [12:0]  best_distance [0:1];
    logic [2:0]   epoch     [0:1];
    logic         turn;

    logic [1:0]   restart_hit;
    logic [1:0]   abort;
    logic [1:0]   pending_ops;
    logic [1:0]   done;
    logic [1:0]   full;

    // compare ops
    logic [OPS-1:0] op_valid;
    logic [OPS-1:0] op_inflight;
    logic           op_context  [0:OPS-1];
    logic [2:0]     op_epoch    [0:OPS-1];
    logic [15:0]    op_candidate [0:OPS-1];
    logic [12:0]    op_distance [0:OPS-1];
    logic [1:0]     op_word     [0:OPS-1];
    logic [3:0]     op_length   [0:OPS-1];
    logic [OPS-1:0] op_current;
    logic [OPS-1:0] op_useful;

    logic           op_free;
    logic [1:0]     free_slot;
    logic           op_issue;
    logic [1:0]     issue_slot;

    logic           second_valid;
    logic [1:0]     second_slot;
    logic           third_valid;
    logic [1:0]     third_slot;
    logic [63:0]    third_data;

    logic         compare_context;
    logic [3:0]   compare_left;
    logic [3:0]   compare_length;
    logic         compare_more;
    logic         compare_best;
    logic [127:0] compare_symbols;
    logic         dispatch_restart;

    // check the candidate of the context whose turn it is
    logic        walk_active;
    logic [15:0] walk_distance;
    logic        walk_valid;
    logic        walk_push;

    // a restart of the cycle of dispatch is not yet seen by the table
    assign dispatch_restart = restart_valid && restart_hash == dispatch_hash
                              && dispatch_position != restart_position
                              && 16'(dispatch_position - restart_position) < 16'h8000;

    // older candidates cannot beat a match of eight
    always_comb begin
        for (int c = 0; c < 2; c++)
            full[c] = (best_length[c] == 4'd8);
        for (int o = 0; o < OPS; o++)
            op_useful[o] = op_valid[o] && op_epoch[o] == epoch[op_context[o]]
                           && !(full[op_context[o]] && op_distance[o] > best_distance[op_context[o]]);
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            restart_hit[c] = busy[c] && restart_valid && hash[c] == restart_hash
                             && position[c] != restart_position
                             && 16'(position[c] - restart_position) < 16'h8000;
            abort[c] = busy[c] && 16'(position[c] - resolved_even) >= 16'h8000;
        end
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            pending_ops[c] = 1'b0;
            for (int o = 0; o < OPS; o++) begin
                if (op_useful[o] && op_context[o] == c[0])
                    pending_ops[c] = 1'b1;
            end
            done[c] = busy[c] && (stopped[c] || full[c]) && !reading[c] && !pending_ops[c]
                      && !restart_hit[c] && !abort[c];
        end
    end

    assign walk_active   = busy[turn] && !stopped[turn] && !full[turn] && !reading[turn]
                           && !restart_hit[turn] && !abort[turn];
    assign walk_distance = position[turn] - candidate[turn];
    assign walk_valid    = walk_distance != 16'd0 && walk_distance <= {3'd0, limit[turn]}
                           && walk_distance > {3'd0, last_distance[turn]} && count[turn] < 4'd8;
    assign walk_push     = walk_active && fresh[turn] && walk_valid && op_free;

    assign chain_request = walk_active && (fresh[turn] || need_read[turn]);
    assign chain_word    = candidate[turn][15:2];

    // forward a chain word not yet written
    logic [63:0] chain_word_data;
    logic [15:0] chain_entry;
    logic        reader;

    assign reader = !turn;

    always_comb begin
        if (assembly_valid && assembly_word == candidate[reader][15:2])
            chain_word_data = assembly_data;
        else if (chain_write_valid && chain_write_word == candidate[reader][15:2])
            chain_word_data = chain_write_data;
        else
            chain_word_data = chain_read_data;
        chain_entry = chain_word_data[{candidate[reader][1], 5'd0} +: 16];
    end

    // step each context
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            busy      <= 2'b00;
            fresh     <= 2'b00;
            need_read <= 2'b00;
            reading   <= 2'b00;
            stopped   <= 2'b00;
            turn      <= 1'b0;
            epoch[0]  <= 3'd0;
            epoch[1]  <= 3'd0;
        end else begin
            turn <= !turn;
            for (int c = 0; c < 2; c++) begin
                if (dispatch_valid && dispatch_context == c[0]) begin
                    busy[c]          <= 1'b1;
                    position[c]      <= dispatch_position;
                    hash[c]          <= dispatch_hash;
                    limit[c]         <= dispatch_limit;
                    left[c]          <= dispatch_left;
                    symbols[c]       <= dispatch_symbols;
                    candidate[c]     <= dispatch_restart ? restart_position : dispatch_start;
                    fresh[c]         <= 1'b1;
                    need_read[c]     <= 1'b0;
                    reading[c]       <= 1'b0;
                    stopped[c]       <= 1'b0;
                    count[c]         <= 4'd0;
                    last_distance[c] <= 13'd0;
                    best_length[c]   <= 4'd0;
                    best_distance[c] <= 13'd0;
                    epoch[c]         <= epoch[c] + 3'd1;
                end else if (abort[c] || done[c]) begin
                    busy[c] <= 1'b0;
                end else if (restart_hit[c]) begin
                    candidate[c]     <= restart_position;
                    fresh[c]         <= 1'b1;
                    need_read[c]     <= 1'b0;
                    reading[c]       <= 1'b0;
                    stopped[c]       <= 1'b0;
                    count[c]         <= 4'd0;
                    last_distance[c] <= 13'd0;
                    best_length[c]   <= 4'd0;
                    best_distance[c] <= 13'd0;
                    epoch[c]         <= epoch[c] + 3'd1;
                end else if (turn == c[0]) begin
                    if (walk_active && fresh[c]) begin
                        if (!walk_valid) begin
                            stopped[c] <= 1'b1;
                            fresh[c]   <= 1'b0;
                        end else if (walk_push) begin
                            fresh[c]         <= 1'b0;
                            count[c]         <= count[c] + 4'd1;
                            last_distance[c] <= walk_distance[12:0];
                            if (count[c] == 4'd7)
                                stopped[c] <= 1'b1;
                            else if (chain_grant)
                                reading[c] <= 1'b1;
                            else
                                need_read[c] <= 1'b1;
                        end
                    end else if (walk_active && need_read[c] && chain_grant) begin
                        need_read[c] <= 1'b0;
                        reading[c]   <= 1'b1;
                    end
                end else if (reading[c]) begin
                    candidate[c] <= chain_entry;
                    fresh[c]     <= 1'b1;
                    reading[c]   <= 1'b0;
                end
                if (third_valid && op_context[third_slot] == c[0] && compare_best && !restart_hit[c]
                    && !(dispatch_valid && dispatch_context == c[0])) begin
                    best_length[c]   <= compare_length;
                    best_distance[c] <= op_distance[third_slot];
                end
            end
        end
    end

    // find op slots
    always_comb begin
        op_free   = 1'b0;
        free_slot = 2'd0;
        for (int o = OPS - 1; o >= 0; o--) begin
            if (!op_valid[o]) begin
                op_free   = 1'b1;
                free_slot = 2'(o);
            end
        end
        for (int o = 0; o < OPS; o++)
            op_current[o] = op_useful[o] && busy[op_context[o]];
        op_issue   = 1'b0;
        issue_slot = 2'd0;
        for (int o = OPS - 1; o >= 0; o--) begin
            if (op_current[o] && !op_inflight[o]) begin
                op_issue   = 1'b1;
                issue_slot = 2'(o);
            end
        end
    end

    assign window_request = op_issue;
    assign window_word    = op_candidate[issue_slot][15:2] + 14'(op_word[issue_slot]);

    // compare one window word against the searched residuals

    always_comb begin
        logic        run;
        logic signed [5:0] offset;
        compare_context = op_context[third_slot];
        compare_left    = left[compare_context];
        compare_symbols = symbols[compare_context];
        compare_length  = op_length[third_slot];
        run             = 1'b1;
        for (int q = 0; q < 4; q++) begin
            offset = $signed({2'b00, op_word[third_slot], 2'b00}) + 6'(q) - $signed({3'b000, op_candidate[third_slot][1], 1'b0});
            if (offset >= $signed({2'b00, op_length[third_slot]}) && offset < $signed({2'b00, compare_left})) begin
                if (run && third_data[q * 16 +: 16] == compare_symbols[offset[2:0] * 16 +: 16])
                    compare_length = 4'(offset + 6'sd1);
                else
                    run = 1'b0;
            end
        end
        compare_more = run && compare_length < compare_left;
        compare_best = !compare_more && op_epoch[third_slot] == epoch[compare_context]
                       && accept(compare_length, op_distance[third_slot])
                       && (compare_length > best_length[compare_context]
                           || (compare_length == best_length[compare_context]
                               && op_distance[third_slot] < best_distance[compare_context]));
    end

    // run the op table
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            op_valid     <= '0;
            op_inflight  <= '0;
            second_valid <= 1'b0;
            third_valid  <= 1'b0;
        end else begin
            second_valid <= op_issue && window_grant;
            third_valid  <= second_valid;
            for (int o = 0; o < OPS; o++) begin
                if (op_valid[o] && !op_inflight[o] && !op_current[o])
                    op_valid[o] <= 1'b0;
            end
            if (op_issue && window_grant)
                op_inflight[issue_slot] <= 1'b1;
            if (third_valid) begin
                op_inflight[third_slot] <= 1'b0;
                if (compare_more) begin
                    op_word[third_slot]   <= op_word[third_slot] + 2'd1;
                    op_length[third_slot] <= compare_length;
                end else begin
                    op_valid[third_slot] <= 1'b0;
                end
            end
            if (walk_push) begin
                op_valid[free_slot]     <= 1'b1;
                op_inflight[free_slot]  <= 1'b0;
                op_context[free_slot]   <= turn;
                op_epoch[free_slot]     <= epoch[turn];
                op_candidate[free_slot] <= candidate[turn];
                op_distance[free_slot]  <= walk_distance[12:0];
                op_word[free_slot]      <= 2'd0;
                op_length[free_slot]    <= 4'd0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (op_issue && window_grant)
            second_slot <= issue_slot;
        if (second_valid) begin
            third_slot <= second_slot;
            third_data <= window_read_data;
        end
    end

    // report finished walks
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            result_valid[c]            = done[c] && !(dispatch_valid && dispatch_context == c[0]);
            result_position[c * 16 +: 16] = position[c];
            result_length[c * 4 +: 4]     = best_length[c];
            result_distance[c * 13 +: 13] = best_distance[c];
            result_count[c * 4 +: 4]      = count[c];
        end
    end

endmodule
