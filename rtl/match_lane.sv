// Match lane

module match_lane #(
    parameter int WALKS = 2,
    parameter int URGENT_SPAN = 3
) (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          scan_en,
    input  logic          parse_start,
    input  logic [15:0]   resolved,

    input  logic [WALKS-1:0]     dispatch_valid,
    input  logic [WALKS*16-1:0]  dispatch_position,
    input  logic [WALKS*11-1:0]  dispatch_hash,
    input  logic [WALKS*16-1:0]  dispatch_start,
    input  logic [WALKS*13-1:0]  dispatch_limit,
    input  logic [WALKS*13-1:0]  dispatch_origin,
    input  logic [WALKS*4-1:0]   dispatch_left,
    input  logic [WALKS-1:0]     symbols_valid,
    input  logic [WALKS*208-1:0] dispatch_symbols,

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
    output logic [2:0]    chain_bank,
    input  logic          chain_grant,
    input  logic [63:0]   chain_read_data,
    output logic [WALKS-1:0]     window_request,
    output logic [WALKS*14-1:0]  window_word,
    output logic [WALKS*3-1:0]   window_bank,
    input  logic [WALKS-1:0]     window_grant,
    input  logic [WALKS*64-1:0]  window_read_data,

    output logic [WALKS-1:0]     busy,
    output logic [WALKS-1:0]     urgent,
    output logic [WALKS-1:0]     result_valid,
    output logic [WALKS*16-1:0]  result_position,
    output logic [WALKS*4-1:0]   result_length,
    output logic [WALKS*13-1:0]  result_distance,
    output logic [WALKS*4-1:0]   result_count,
    output logic [WALKS-1:0]     result_earlier,
    input  logic [WALKS-1:0]     result_accept
);

    localparam int OPS     = 4;
    localparam int RECORDS = 8;
    localparam int WBITS = (WALKS > 1) ? $clog2(WALKS) : 1;

    // accept rule
    function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
        accept = (length >= 4'd4);
    endfunction

    function automatic logic [2:0] bank_of(input logic [13:0] word);
        bank_of = word[2:0] ^ word[5:3] ^ word[8:6] ^ {1'b0, word[10:9]};
    endfunction

    // lengths past eight only extend a copy, they never rank a candidate
    function automatic logic [3:0] ranked(input logic [3:0] length);
        ranked = (length > 4'd8) ? 4'd8 : length;
    endfunction

    // tell whether a position lies within half the position range before another
    // The borrow is found by a prefix tree, because a plain subtraction here was
    // built as a ripple chain on the dispatch and restart paths.
    function automatic logic [1:0] order(input logic [15:0] later, input logic [15:0] earlier);
        logic [14:0] borrow;
        logic [14:0] equal;
        logic        same;
        borrow = ~later[14:0] & earlier[14:0];
        equal  = ~(later[14:0] ^ earlier[14:0]);
        same   = &equal && later[15] == earlier[15];
        for (int span = 1; span < 15; span = span * 2)
            for (int i = 14; i >= span; i--) begin
                borrow[i] = borrow[i] || (equal[i] && borrow[i - span]);
                equal[i]  = equal[i] && equal[i - span];
            end
        // bit 1 the difference is negative, bit 0 the two are equal
        order = {later[15] ^ earlier[15] ^ borrow[14], same};
    endfunction

    function automatic logic precedes(input logic [15:0] later, input logic [15:0] earlier);
        logic [1:0] relation;
        relation = order(later, earlier);
        precedes = relation == 2'b00;
    endfunction

    logic [15:0] resolved_even;
    assign resolved_even = {resolved[15:1], 1'b0};

    // walk contexts
    logic [15:0]  position  [0:WALKS-1];
    logic [10:0]  hash      [0:WALKS-1];
    logic [12:0]  limit     [0:WALKS-1];
    logic [12:0]  origin    [0:WALKS-1];
    logic [3:0]   left      [0:WALKS-1];
    logic [207:0] symbols   [0:WALKS-1];
    logic [15:0]  candidate [0:WALKS-1];
    logic [WALKS-1:0] fresh;
    logic [WALKS-1:0] need_read;
    logic [WALKS-1:0] reading;
    logic [WALKS-1:0] stopped;
    logic [3:0]   count     [0:WALKS-1];
    logic [12:0]  last_distance [0:WALKS-1];
    logic [3:0]   best_length   [0:WALKS-1];
    logic [12:0]  best_distance [0:WALKS-1];
    logic [WALKS-1:0] best_earlier;
    logic [12:0]  full_distance [0:WALKS-1];
    logic [WALKS-1:0] tree_valid;
    logic [3:0]   tree_length   [0:WALKS-1];
    logic [12:0]  tree_distance [0:WALKS-1];
    logic [2:0]   tree_record   [0:WALKS-1];
    logic [WALKS-1:0] tree_earlier;

    // one record per candidate of the current list, so that the oldest can be dropped
    logic [RECORDS-1:0] record_valid [0:WALKS-1];
    logic [RECORDS-1:0] record_done  [0:WALKS-1];
    logic [1:0]   record_generation [0:WALKS*RECORDS-1];
    logic [12:0]  record_distance   [0:WALKS*RECORDS-1];
    logic [3:0]   record_length     [0:WALKS*RECORDS-1];
    logic [WALKS*RECORDS-1:0] record_accept;
    logic [WALKS*RECORDS-1:0] record_earlier;
    logic [2:0]   free_record   [0:WALKS-1];
    logic [2:0]   oldest_record [0:WALKS-1];
    logic [2:0]   drop_record   [0:WALKS-1];
    logic [2:0]   epoch     [0:WALKS-1];
    logic [WALKS-1:0] prepend;
    logic [15:0]  prepend_position [0:WALKS-1];
    logic [WBITS-1:0] actor;
    logic [WBITS-1:0] reader;
    logic [WBITS-1:0] rotate;
    logic             acting;
    logic [WALKS-1:0] wants;

    logic [WALKS-1:0] restart_hit;
    logic [WALKS-1:0] restart_prepend;
    logic [WALKS-1:0] abort;
    logic [WALKS-1:0] full;
    logic [WALKS-1:0] pending_ops;
    logic [WALKS-1:0] done;
    logic [WALKS-1:0] dispatch_restart;

    // compare ops, one table a context
    logic [OPS-1:0] op_valid     [0:WALKS-1];
    logic [OPS-1:0] op_finished  [0:WALKS-1];
    logic [OPS-1:0] op_useful    [0:WALKS-1];
    logic [1:0]     op_inflight  [0:WALKS*OPS-1];
    logic [2:0]     op_issue_word [0:WALKS*OPS-1];
    logic [13:0]    op_first_word [0:WALKS*OPS-1];
    logic [13:0]    op_fetch_word [0:WALKS*OPS-1];
    logic [2:0]     op_fetch_bank [0:WALKS*OPS-1];
    logic [OPS-1:0] op_live      [0:WALKS-1];
    logic [1:0]     op_last      [0:WALKS*OPS-1];
    logic [2:0]     op_epoch     [0:WALKS*OPS-1];
    logic [1:0]     op_align     [0:WALKS*OPS-1];
    logic [WALKS*OPS-1:0] op_earlier;
    logic [12:0]    op_distance  [0:WALKS*OPS-1];
    logic [1:0]     op_word      [0:WALKS*OPS-1];
    logic [3:0]     op_length    [0:WALKS*OPS-1];
    logic [2:0]     op_record    [0:WALKS*OPS-1];
    logic [1:0]     op_generation [0:WALKS*OPS-1];
    logic [WALKS-1:0] op_free;
    logic [1:0]     free_slot    [0:WALKS-1];

    logic [WALKS-1:0] second_valid;
    logic [1:0]     second_slot  [0:WALKS-1];
    logic [WALKS-1:0] third_valid;
    logic [1:0]     third_slot   [0:WALKS-1];
    logic [1:0]     third_word   [0:WALKS-1];
    logic [3:0]     third_length [0:WALKS-1];
    logic [1:0]     third_align  [0:WALKS-1];
    logic [63:0]    third_data   [0:WALKS-1];
    logic [3:0]     compare_length [0:WALKS-1];
    logic [WALKS-1:0] compare_more;
    logic [WALKS-1:0] compare_best;
    logic [WALKS-1:0] compare_current;
    logic [WALKS-1:0] compare_earlier;

    // the walk of the acting context
    logic        walk_active;
    logic [15:0] walk_distance;
    logic        walk_valid;
    logic        walk_push;
    logic        prepend_push;
    logic        prepend_take;

    // a restart of the cycle of dispatch is not yet seen by the table
    always_comb begin
        for (int c = 0; c < WALKS; c++)
            dispatch_restart[c] = restart_valid && restart_hash == dispatch_hash[c * 11 +: 11]
                                  && precedes(dispatch_position[c * 16 +: 16], restart_position);
    end

    // find restarts, aborts and finished walks
    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            for (int o = 0; o < OPS; o++)
                op_useful[c][o] = op_valid[c][o] && !op_finished[c][o] && op_epoch[c * OPS + o] == epoch[c]
                                  && record_valid[c][op_record[c * OPS + o]]
                                  && record_generation[c * RECORDS + op_record[c * OPS + o]] == op_generation[c * OPS + o]
                                  && !(full[c] && op_distance[c * OPS + o] > full_distance[c]);
            restart_hit[c] = busy[c] && restart_valid && hash[c] == restart_hash
                             && precedes(position[c], restart_position);
            restart_prepend[c] = !prepend[c];
            abort[c] = busy[c] && 16'(position[c] - resolved_even) >= 16'h8000;
            pending_ops[c] = |op_useful[c];
            done[c] = busy[c] && (stopped[c] || full[c]) && !reading[c] && !pending_ops[c]
                      && !prepend[c] && !restart_hit[c] && !abort[c];
        end
    end

    // rank the finished candidates of each list in a tree of pairs
    // On a tie the lower record wins the best and the higher one the oldest, as a
    // scan from record 0 up would pick them.
    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            logic        best_valid [0:2*RECORDS-2];
            logic [3:0]  best_len   [0:2*RECORDS-2];
            logic [12:0] best_dist  [0:2*RECORDS-2];
            logic        old_valid  [0:2*RECORDS-2];
            logic [12:0] old_dist   [0:2*RECORDS-2];
            logic [2:0]  old_record [0:2*RECORDS-2];
            logic [2:0]  best_record [0:2*RECORDS-2];
            logic        best_earl  [0:2*RECORDS-2];
            logic found_free;

            // leaves
            for (int r = 0; r < RECORDS; r++) begin
                best_valid[RECORDS - 1 + r] = record_valid[c][r] && record_done[c][r] && record_accept[c * RECORDS + r]
                                              && ranked(record_length[c * RECORDS + r]) != 4'd0;
                best_len[RECORDS - 1 + r]   = record_length[c * RECORDS + r];
                best_dist[RECORDS - 1 + r]  = record_distance[c * RECORDS + r];
                best_record[RECORDS - 1 + r] = 3'(r);
                best_earl[RECORDS - 1 + r]   = record_earlier[c * RECORDS + r];
                old_valid[RECORDS - 1 + r]  = record_valid[c][r];
                old_dist[RECORDS - 1 + r]   = record_distance[c * RECORDS + r];
                old_record[RECORDS - 1 + r] = 3'(r);
            end

            // pairs, from the last inner node back to the root
            for (int n = RECORDS - 2; n >= 0; n--) begin
                logic take_right;
                take_right = best_valid[2 * n + 2]
                             && (!best_valid[2 * n + 1]
                                 || ranked(best_len[2 * n + 2]) > ranked(best_len[2 * n + 1])
                                 || (ranked(best_len[2 * n + 2]) == ranked(best_len[2 * n + 1])
                                     && best_dist[2 * n + 2] < best_dist[2 * n + 1]));
                best_valid[n] = best_valid[2 * n + 1] || best_valid[2 * n + 2];
                best_len[n]   = take_right ? best_len[2 * n + 2] : best_len[2 * n + 1];
                best_dist[n]  = take_right ? best_dist[2 * n + 2] : best_dist[2 * n + 1];
                best_record[n] = take_right ? best_record[2 * n + 2] : best_record[2 * n + 1];
                best_earl[n]   = take_right ? best_earl[2 * n + 2] : best_earl[2 * n + 1];
                take_right = old_valid[2 * n + 2] && (!old_valid[2 * n + 1] || old_dist[2 * n + 2] >= old_dist[2 * n + 1]);
                old_valid[n]  = old_valid[2 * n + 1] || old_valid[2 * n + 2];
                old_dist[n]   = take_right ? old_dist[2 * n + 2] : old_dist[2 * n + 1];
                old_record[n] = take_right ? old_record[2 * n + 2] : old_record[2 * n + 1];
            end

            tree_valid[c]    = best_valid[0];
            tree_length[c]   = best_len[0];
            tree_distance[c] = best_dist[0];
            tree_record[c]   = best_record[0];
            tree_earlier[c]  = best_earl[0];
            oldest_record[c] = old_record[0];

            free_record[c] = 3'd0;
            found_free     = 1'b0;
            for (int r = 0; r < RECORDS; r++) begin
                if (!record_valid[c][r] && !found_free) begin
                    found_free     = 1'b1;
                    free_record[c] = 3'(r);
                end
            end
        end
    end

    // let one context a cycle check a candidate and read the chain, round robin
    always_comb begin
        for (int c = 0; c < WALKS; c++)
            wants[c] = busy[c] && !reading[c] && !(restart_valid && hash[c] == restart_hash)
                       && (prepend[c] || (!stopped[c] && !full[c] && (fresh[c] || need_read[c])));
        acting = 1'b0;
        actor  = '0;
        for (int k = 0; k < WALKS; k++) begin
            int c;
            c = int'(rotate) + k;
            if (c >= WALKS)
                c = c - WALKS;
            if (!acting && wants[c]) begin
                acting = 1'b1;
                actor  = WBITS'(c);
            end
        end
    end

    // mark the walks that the parse waits for
    // A walk of the parse position or of the position after it is marked in a flop,
    // which the crossbar takes to load its rotation. The mark lags the parse by a cycle
    // and only orders the arbitration, so a stale mark costs time and nothing else.
    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            urgent <= '0;
        else
            for (int c = 0; c < WALKS; c++)
                urgent[c] <= busy[c] && !dispatch_valid[c] && 16'(position[c] - resolved_even) < 16'(URGENT_SPAN);
    end

    // check one candidate, or the prepended insert, and read its chain entry
    // The chain request leaves out aborts and the position order of a restart,
    // which come late from the selector. A read of a context that restarts or
    // aborts in the same cycle is granted and then ignored.
    logic walk_request;

    assign walk_request = acting && !prepend[actor];
    assign walk_active  = walk_request && !restart_hit[actor] && !abort[actor];
    // find every context's distances in parallel with the choice of the actor
    logic [15:0]      context_distance [0:WALKS-1];
    logic [15:0]      context_prepend  [0:WALKS-1];
    logic [WALKS-1:0] context_valid;
    logic [WALKS-1:0] context_near;

    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            context_distance[c] = position[c] - candidate[c];
            context_prepend[c]  = position[c] - prepend_position[c];
            context_valid[c]    = context_distance[c] != 16'd0 && context_distance[c] <= {3'd0, limit[c]}
                                  && context_distance[c] > {3'd0, last_distance[c]} && count[c] < 4'd8;
            context_near[c]     = context_prepend[c] <= {3'd0, limit[c]};
        end
    end

    assign walk_distance = context_distance[actor];
    assign walk_valid    = context_valid[actor];
    assign walk_push     = walk_active && fresh[actor] && walk_valid && op_free[actor];

    assign prepend_take     = acting && busy[actor] && prepend[actor] && !restart_hit[actor] && !abort[actor] && op_free[actor];
    assign prepend_push     = prepend_take && context_near[actor];

    assign chain_request = walk_request && (fresh[actor] || need_read[actor]);
    assign chain_word    = candidate[actor][15:2];

    // fold each context's bank before the choice of the actor
    logic [2:0] context_bank [0:WALKS-1];

    always_comb begin
        for (int c = 0; c < WALKS; c++)
            context_bank[c] = bank_of(candidate[c][15:2]);
    end

    assign chain_bank = context_bank[actor];

    // A chain read is taken as sent and its grant is looked at with the data, one
    // cycle later, so that the crossbar grant ends in one flop. A read that lost
    // the arbitration is sent again from the next cycle on.
    logic chain_granted;

    // forward a chain word not yet written
    logic [63:0] chain_word_data;
    logic [15:0] chain_entry;

    always_comb begin
        if (assembly_valid && assembly_word == candidate[reader][15:2])
            chain_word_data = assembly_data;
        else if (chain_write_valid && chain_write_word == candidate[reader][15:2])
            chain_word_data = chain_write_data;
        else
            chain_word_data = chain_read_data;
        chain_entry = chain_word_data[{candidate[reader][1:0], 4'd0} +: 16];
    end

    // step each context
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            busy      <= '0;
            fresh     <= '0;
            need_read <= '0;
            reading   <= '0;
            stopped   <= '0;
            prepend   <= '0;
            rotate    <= '0;
            reader    <= '0;
            chain_granted <= 1'b0;
            for (int c = 0; c < WALKS; c++)
                epoch[c] <= 3'd0;
        end else begin
            chain_granted <= chain_grant;
            if (acting)
                rotate <= (int'(actor) == WALKS - 1) ? '0 : actor + WBITS'(1);
            reader <= actor;
            for (int c = 0; c < WALKS; c++) begin
                if (dispatch_valid[c]) begin
                    busy[c]          <= 1'b1;
                    candidate[c]     <= dispatch_restart[c] ? restart_position : dispatch_start[c * 16 +: 16];
                    fresh[c]         <= 1'b1;
                    need_read[c]     <= 1'b0;
                    reading[c]       <= 1'b0;
                    stopped[c]       <= 1'b0;
                    prepend[c]       <= 1'b0;
                    count[c]         <= 4'd0;
                    last_distance[c] <= 13'd0;
                    record_valid[c]  <= '0;
                    full[c]          <= 1'b0;
                    epoch[c]         <= epoch[c] + 3'd1;
                end else if (done[c] && result_accept[c]) begin
                    busy[c]    <= 1'b0;
                    prepend[c] <= 1'b0;
                end else if (restart_hit[c] && restart_prepend[c]) begin
                    // the insert goes in front of the walk, which keeps its candidates
                    prepend[c]          <= 1'b1;
                    prepend_position[c] <= restart_position;
                    if (count[c] == 4'd8)
                        record_valid[c][drop_record[c]] <= 1'b0;
                    else
                        count[c] <= count[c] + 4'd1;
                    if (reading[c] && chain_granted) begin
                        candidate[c] <= chain_entry;
                        fresh[c]     <= 1'b1;
                    end else if (reading[c]) begin
                        need_read[c] <= 1'b1;
                    end
                    reading[c] <= 1'b0;
                end else if (restart_hit[c]) begin
                    candidate[c]     <= restart_position;
                    fresh[c]         <= 1'b1;
                    need_read[c]     <= 1'b0;
                    reading[c]       <= 1'b0;
                    stopped[c]       <= 1'b0;
                    prepend[c]       <= 1'b0;
                    count[c]         <= 4'd0;
                    last_distance[c] <= 13'd0;
                    record_valid[c]  <= '0;
                    full[c]          <= 1'b0;
                    epoch[c]         <= epoch[c] + 3'd1;
                end else if (acting && int'(actor) == c) begin
                    if (prepend_take) begin
                        prepend[c] <= 1'b0;
                    end else if (walk_active && fresh[c]) begin
                        if (!walk_valid) begin
                            stopped[c] <= 1'b1;
                            fresh[c]   <= 1'b0;
                        end else if (walk_push) begin
                            fresh[c]         <= 1'b0;
                            count[c]         <= count[c] + 4'd1;
                            last_distance[c] <= walk_distance[12:0];
                            if (count[c] == 4'd7)
                                stopped[c] <= 1'b1;
                            else
                                reading[c] <= 1'b1;
                        end
                    end else if (walk_active && need_read[c]) begin
                        need_read[c] <= 1'b0;
                        reading[c]   <= 1'b1;
                    end
                end else if (reading[c]) begin
                    if (chain_granted)
                        candidate[c] <= chain_entry;
                    fresh[c]     <= chain_granted;
                    need_read[c] <= !chain_granted;
                    reading[c]   <= 1'b0;
                end
                if (!(dispatch_valid[c] || (restart_hit[c] && !restart_prepend[c]))) begin
                    full[c]          <= (best_length[c] >= 4'd8);
                    full_distance[c] <= best_distance[c];
                    if (acting && int'(actor) == c && (walk_push || prepend_push)) begin
                        record_valid[c][free_record[c]] <= 1'b1;
                        record_done[c][free_record[c]]  <= 1'b0;
                    end
                    if (third_valid[c] && compare_best[c])
                        record_done[c][op_record[c * OPS + third_slot[c]]] <= 1'b1;
                end

                // Let an abort override the step, because the abort comes late and every
                // other register that the step can change is loaded again at dispatch.
                if (abort[c] && !dispatch_valid[c]) begin
                    busy[c]    <= 1'b0;
                    prepend[c] <= 1'b0;
                end
            end
        end
    end

    // load each context's search at dispatch
    for (genvar c = 0; c < WALKS; c++) begin : gen_context
        logic context_clk;

        clock_gate u_context_gate (
            .clk      (core_clk),
            .enable   (dispatch_valid[c]),
            .scan_en  (scan_en),
            .gated_clk(context_clk)
        );

        always_ff @(posedge context_clk) begin
            position[c] <= dispatch_position[c * 16 +: 16];
            hash[c]     <= dispatch_hash[c * 11 +: 11];
            limit[c]    <= dispatch_limit[c * 13 +: 13];
            origin[c]   <= dispatch_origin[c * 13 +: 13];
            left[c]     <= dispatch_left[c * 4 +: 4];
        end

        // the searched residuals follow a cycle after the search
        logic symbols_clk;

        clock_gate u_symbols_gate (
            .clk      (core_clk),
            .enable   (symbols_valid[c]),
            .scan_en  (scan_en),
            .gated_clk(symbols_clk)
        );

        always_ff @(posedge symbols_clk) begin
            symbols[c] <= dispatch_symbols[c * 208 +: 208];
        end
    end

    // write candidate records and their compare results
    logic [WALKS-1:0] record_open;
    logic [WALKS-1:0] record_push;
    logic [WALKS-1:0] record_finish;

    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            record_open[c]   = !reset && !parse_start && !(dispatch_valid[c] || (restart_hit[c] && !restart_prepend[c]));
            record_push[c]   = record_open[c] && acting && int'(actor) == c && (walk_push || prepend_push);
            record_finish[c] = record_open[c] && third_valid[c] && compare_best[c];
        end
    end

    // find the record to drop from the ranking of the cycle before
    // A walk candidate is always older than every record of its list, so the one
    // pushed in the cycle before is the oldest. Otherwise the registered ranking
    // still holds, because a drop sets the prepend and is never followed by another.
    logic [WALKS-1:0] walked;
    logic [2:0]       walked_record [0:WALKS-1];
    logic [2:0]       oldest_held   [0:WALKS-1];

    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            walked <= '0;
        else
            for (int c = 0; c < WALKS; c++)
                walked[c] <= record_push[c] && !prepend_push;
    end

    always_ff @(posedge core_clk) begin
        for (int c = 0; c < WALKS; c++) begin
            walked_record[c] <= free_record[c];
            oldest_held[c]   <= oldest_record[c];
        end
    end

    always_comb begin
        for (int c = 0; c < WALKS; c++)
            drop_record[c] = walked[c] ? walked_record[c] : oldest_held[c];
    end

    // hold the ranking of the cycle before and merge in the record finished since
    // The only other changes a cycle can make are a clear, which drops the held
    // ranking, and the drop of the oldest record. A dropped best was also the
    // oldest, so every record left ranks below eight and the held best is left
    // out. The result is not read in that cycle, because a drop sets the prepend.
    logic [WALKS-1:0] held_valid;
    logic [3:0]       held_length   [0:WALKS-1];
    logic [12:0]      held_distance [0:WALKS-1];
    logic [2:0]       held_record   [0:WALKS-1];
    logic [WALKS-1:0] held_earlier;
    logic [WALKS-1:0] held_cleared;
    logic [WALKS-1:0] held_dropped;
    logic [2:0]       dropped_record  [0:WALKS-1];
    logic [WALKS-1:0] finished_valid;
    logic [3:0]       finished_length   [0:WALKS-1];
    logic [12:0]      finished_distance [0:WALKS-1];
    logic [2:0]       finished_record   [0:WALKS-1];
    logic [WALKS-1:0] finished_earlier;

    // The accept rule of each walk's compare sits between kept wires, so that synthesis
    // merges no other logic into it and a late change of the rule replaces only the
    // gates between them (specification, section Late changes).
    (* keep *) logic [4*WALKS-1:0]  accept_length;
    (* keep *) logic [13*WALKS-1:0] accept_distance;
    (* keep *) logic [WALKS-1:0]    accept_result;

    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            accept_length[4 * c +: 4]    = ranked(compare_length[c]);
            accept_distance[13 * c +: 13] = op_distance[c * OPS + third_slot[c]];
            accept_result[c]              = accept(accept_length[4 * c +: 4], accept_distance[13 * c +: 13]);
        end
    end

    always_ff @(posedge core_clk) begin
        for (int c = 0; c < WALKS; c++) begin
            held_valid[c]        <= tree_valid[c];
            held_length[c]       <= tree_length[c];
            held_distance[c]     <= tree_distance[c];
            held_record[c]       <= tree_record[c];
            held_earlier[c]      <= tree_earlier[c];
            held_cleared[c]      <= !record_open[c];
            held_dropped[c]      <= record_open[c] && restart_hit[c] && restart_prepend[c] && count[c] == 4'd8;
            dropped_record[c]    <= drop_record[c];
            finished_valid[c]    <= record_finish[c] && accept_result[c];
            finished_length[c]   <= compare_length[c];
            finished_distance[c] <= op_distance[c * OPS + third_slot[c]];
            finished_record[c]   <= op_record[c * OPS + third_slot[c]];
            finished_earlier[c]  <= compare_earlier[c];
        end
    end

    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            logic use_held;
            logic use_finished;
            logic take_finished;
            use_held      = held_valid[c] && !held_cleared[c] && !(held_dropped[c] && dropped_record[c] == held_record[c]);
            use_finished  = finished_valid[c] && record_valid[c][finished_record[c]];
            take_finished = use_finished
                            && (!use_held
                                || ranked(finished_length[c]) > ranked(held_length[c])
                                || (ranked(finished_length[c]) == ranked(held_length[c])
                                    && (finished_distance[c] < held_distance[c]
                                        || (finished_distance[c] == held_distance[c] && finished_record[c] < held_record[c]))));
            if (take_finished) begin
                best_length[c]   = finished_length[c];
                best_distance[c] = finished_distance[c];
                best_earlier[c]  = finished_earlier[c];
            end else if (use_held) begin
                best_length[c]   = held_length[c];
                best_distance[c] = held_distance[c];
                best_earlier[c]  = held_earlier[c];
            end else begin
                best_length[c]   = 4'd0;
                best_distance[c] = 13'd0;
                best_earlier[c]  = 1'b0;
            end
        end
    end

    for (genvar c = 0; c < WALKS; c++) begin : gen_records
        for (genvar r = 0; r < RECORDS; r++) begin : gen_record
            logic push_clk;
            logic finish_clk;

            clock_gate u_push_gate (
                .clk      (core_clk),
                .enable   (reset || (record_push[c] && free_record[c] == 3'(r))),
                .scan_en  (scan_en),
                .gated_clk(push_clk)
            );

            // Clear the generation at reset, because an unknown count never settles in a four-state run.
            always_ff @(posedge push_clk) begin
                if (reset)
                    record_generation[c * RECORDS + r] <= 2'd0;
                else
                    record_generation[c * RECORDS + r] <= record_generation[c * RECORDS + r] + 2'd1;
                record_distance[c * RECORDS + r]   <= prepend[c] ? context_prepend[c][12:0] : context_distance[c][12:0];
            end

            // Write every compare of the record's own op, partial ones too, so that the
            // enable does not wait for the compare. The ranking reads a record only once
            // it is marked done, and the last compare writes it in the same cycle.
            clock_gate u_finish_gate (
                .clk      (core_clk),
                .enable   (record_open[c] && third_valid[c] && compare_current[c] && op_record[c * OPS + third_slot[c]] == 3'(r)),
                .scan_en  (scan_en),
                .gated_clk(finish_clk)
            );

            always_ff @(posedge finish_clk) begin
                record_length[c * RECORDS + r] <= compare_length[c];
                record_accept[c * RECORDS + r] <= accept_result[c];
                record_earlier[c * RECORDS + r] <= compare_earlier[c];
            end
        end
    end

    // pick op slots, issuing a word past one or two in flight only when nothing else waits
    // The pick is made a cycle ahead into a request register, so that the
    // crossbar starts from flops. It is made for each outcome of the grant and of
    // the compare now returning, and those two late signals only select among
    // the four. A request whose op has become useless since is still sent, so
    // that the arbitration waits for no late term, but its grant is not taken.
    logic [WALKS-1:0] request_valid;
    logic [1:0]       request_slot [0:WALKS-1];
    logic [13:0]      request_word [0:WALKS-1];
    logic [2:0]       request_bank [0:WALKS-1];
    logic [3:0]       pick_next    [0:WALKS-1];
    logic [3:0]       pick_found   [0:WALKS-1];
    logic [1:0]       pick_slot    [0:WALKS*4-1];
    logic [13:0]      pick_word    [0:WALKS*4-1];
    logic [2:0]       pick_bank    [0:WALKS*4-1];
    logic [WALKS-1:0] window_taken;
    logic [WALKS-1:0] push_now;
    logic [13:0]      push_word    [0:WALKS-1];
    logic [15:0]      push_before  [0:WALKS-1];

    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            op_free[c]   = 1'b0;
            free_slot[c] = 2'd0;
            for (int o = OPS - 1; o >= 0; o--) begin
                if (!op_valid[c][o]) begin
                    op_free[c]   = 1'b1;
                    free_slot[c] = 2'(o);
                end
            end

            window_request[c] = request_valid[c] && op_valid[c][request_slot[c]] && !op_finished[c][request_slot[c]];
            window_taken[c]   = window_request[c] && window_grant[c] && op_useful[c][request_slot[c]] && busy[c];
            window_word[c * 14 +: 14] = request_word[c];
            window_bank[c * 3 +: 3]   = request_bank[c];

            // bit 1 the grant, bit 0 the returning compare going on
            for (int g = 0; g < 4; g++) begin
                logic       found_next;
                logic       found_ahead;
                logic [1:0] next_slot;
                logic [1:0] ahead_slot;
                logic [1:0] slot;
                found_next  = 1'b0;
                found_ahead = 1'b0;
                next_slot   = 2'd0;
                ahead_slot  = 2'd0;
                for (int o = OPS - 1; o >= 0; o--) begin
                    logic       sent;
                    logic [2:0] issued;
                    logic [1:0] inflight;
                    logic       returned;
                    sent     = (g >= 2) && request_valid[c] && request_slot[c] == 2'(o);
                    issued   = op_issue_word[c * OPS + o] + 3'(sent);
                    returned = third_valid[c] && third_slot[c] == 2'(o);
                    inflight = op_inflight[c * OPS + o] + 2'(sent) - 2'(returned);
                    if (op_valid[c][o] && !op_finished[c][o] && op_epoch[c * OPS + o] == epoch[c] && op_live[c][o] && busy[c]
                        && issued <= {1'b0, op_last[c * OPS + o]} && !(returned && g[0] == 1'b0)) begin
                        if (inflight == 2'd0) begin
                            found_next = 1'b1;
                            next_slot  = 2'(o);
                        end else if (inflight == 2'd1 || inflight == 2'd2) begin
                            found_ahead = 1'b1;
                            ahead_slot  = 2'(o);
                        end
                    end
                end
                slot = found_next ? next_slot : ahead_slot;
                pick_next[c][g]  = found_next;
                pick_found[c][g] = found_next || found_ahead;
                pick_slot[c * 4 + g]  = slot;
                pick_word[c * 4 + g]  = ((g >= 2) && request_slot[c] == slot) ? request_word[c] + 14'd1 : op_fetch_word[c * OPS + slot];
                pick_bank[c * 4 + g]  = ((g >= 2) && request_slot[c] == slot) ? bank_of(request_word[c] + 14'd1) : op_fetch_bank[c * OPS + slot];
            end

            push_now[c]    = acting && int'(actor) == c && (walk_push || prepend_push);
            push_before[c] = (prepend[c] ? prepend_position[c] : candidate[c]) - 16'd1;
            push_word[c]   = push_before[c][15:2];
        end
    end

    // find the next word of each op from its first word and the words issued
    // The word is not kept as a counter, because the grant that would step it
    // comes late.
    always_comb begin
        for (int c = 0; c < WALKS; c++)
            for (int o = 0; o < OPS; o++) begin
                op_fetch_word[c * OPS + o] = op_first_word[c * OPS + o] + 14'(op_issue_word[c * OPS + o]);
                op_fetch_bank[c * OPS + o] = bank_of(op_fetch_word[c * OPS + o]);
            end
    end

    // keep the slow terms of each op's use a cycle behind for the pick
    // The record and distance checks of an op are taken from the cycle before. A
    // request they would have stopped is sent, and its grant is not taken.
    always_ff @(posedge core_clk) begin
        for (int c = 0; c < WALKS; c++)
            for (int o = 0; o < OPS; o++)
                op_live[c][o] <= (push_now[c] && free_slot[c] == 2'(o)) || op_useful[c][o];
    end

    // load the next request, a pushed op going ahead of a further word in flight
    // Each outcome is settled before the grant, the compare and the push select it.
    logic [3:0]  keep_pick  [0:WALKS-1];
    logic [1:0]  alone_slot [0:WALKS*4-1];
    logic [13:0] alone_word [0:WALKS*4-1];
    logic [2:0]  alone_bank [0:WALKS*4-1];
    logic [1:0]  pushed_slot [0:WALKS*4-1];
    logic [13:0] pushed_word [0:WALKS*4-1];
    logic [2:0]  pushed_bank [0:WALKS*4-1];

    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            for (int g = 0; g < 4; g++) begin
                if (pick_found[c][g]) begin
                    alone_slot[c * 4 + g] = pick_slot[c * 4 + g];
                    alone_word[c * 4 + g] = pick_word[c * 4 + g];
                    alone_bank[c * 4 + g] = pick_bank[c * 4 + g];
                end else begin
                    alone_slot[c * 4 + g] = free_slot[c];
                    alone_word[c * 4 + g] = push_word[c];
                    alone_bank[c * 4 + g] = bank_of(push_word[c]);
                end
                keep_pick[c][g] = pick_next[c][g] && !(free_slot[c] < pick_slot[c * 4 + g]);
                if (keep_pick[c][g]) begin
                    pushed_slot[c * 4 + g] = pick_slot[c * 4 + g];
                    pushed_word[c * 4 + g] = pick_word[c * 4 + g];
                    pushed_bank[c * 4 + g] = pick_bank[c * 4 + g];
                end else begin
                    pushed_slot[c * 4 + g] = free_slot[c];
                    pushed_word[c * 4 + g] = push_word[c];
                    pushed_bank[c * 4 + g] = bank_of(push_word[c]);
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            request_valid <= '0;
        end else begin
            for (int c = 0; c < WALKS; c++) begin
                logic [1:0] taken;
                // Gate the compare with its valid, because an unknown index would make every pick unknown in a four-state run.
                taken = {window_taken[c], third_valid[c] && compare_more[c]};
                if (push_now[c]) begin
                    request_valid[c] <= 1'b1;
                    request_slot[c]  <= pushed_slot[c * 4 + taken];
                    request_word[c]  <= pushed_word[c * 4 + taken];
                    request_bank[c]  <= pushed_bank[c * 4 + taken];
                end else begin
                    request_valid[c] <= pick_found[c][taken];
                    request_slot[c]  <= alone_slot[c * 4 + taken];
                    request_word[c]  <= alone_word[c * 4 + taken];
                    request_bank[c]  <= alone_bank[c * 4 + taken];
                end
            end
        end
    end

    // compare one window word against the searched residuals
    // An op reads from the word of the residual before its candidate, so the first
    // word also gives the one-earlier bit, s[c - 1] = s[p - 1] with d < o. At alignment
    // 0 that word holds nothing else and costs one read more.
    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            logic        run;
            logic signed [5:0] offset;
            logic [1:0]  slot;
            logic [319:0] padded;
            logic [63:0] facing;
            logic [3:0]  reached;
            logic        matched;
            slot = third_slot[c];
            compare_length[c] = third_length[c];
            run = 1'b1;
            reached = third_length[c];
            matched = 1'b1;

            // take the four searched residuals that face the word, symbols[0] being s[p - 1]
            padded = {64'd0, symbols[c], 48'd0};
            facing = padded[({third_word[c], 2'b11} - {2'd0, third_align[c]}) * 16 +: 64];

            for (int q = 0; q < 4; q++) begin
                offset = $signed({2'b00, third_word[c], 2'b00}) + 6'(q) - $signed({3'b000, third_align[c]}) - 6'sd1;
                if (offset >= $signed({2'b00, third_length[c]}) && offset < $signed({2'b00, left[c]})) begin
                    reached = 4'(offset + 6'sd1);
                    matched = matched && third_data[c][q * 16 +: 16] == facing[q * 16 +: 16];
                    if (run && third_data[c][q * 16 +: 16] == facing[q * 16 +: 16])
                        compare_length[c] = 4'(offset + 6'sd1);
                    else
                        run = 1'b0;
                end
            end
            // decide on more words from the flat match, the reach being known early
            compare_more[c] = matched && reached < left[c];
            compare_current[c] = !op_finished[c][slot] && op_epoch[c * OPS + slot] == epoch[c]
                                 && record_valid[c][op_record[c * OPS + slot]]
                                 && record_generation[c * RECORDS + op_record[c * OPS + slot]] == op_generation[c * OPS + slot];
            compare_best[c]    = !compare_more[c] && compare_current[c];
            compare_earlier[c] = (third_word[c] == 2'd0)
                                 ? third_data[c][third_align[c] * 16 +: 16] == symbols[c][15:0]
                                   && op_distance[c * OPS + slot] < origin[c]
                                 : op_earlier[c * OPS + slot];
        end
    end

    // run the op tables
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            for (int c = 0; c < WALKS; c++)
                op_valid[c] <= '0;
            second_valid <= '0;
            third_valid  <= '0;
        end else begin
            second_valid <= window_taken;
            third_valid  <= second_valid;
            for (int c = 0; c < WALKS; c++) begin
                for (int o = 0; o < OPS; o++) begin
                    logic [1:0] inflight;
                    logic       finished;
                    inflight = op_inflight[c * OPS + o];
                    finished = op_finished[c][o];
                    if (window_taken[c] && request_slot[c] == 2'(o)) begin
                        inflight = inflight + 2'd1;
                        op_issue_word[c * OPS + o] <= op_issue_word[c * OPS + o] + 3'd1;
                    end
                    if (third_valid[c] && third_slot[c] == 2'(o)) begin
                        inflight = inflight - 2'd1;
                        op_earlier[c * OPS + o] <= compare_earlier[c];
                        if (!finished) begin
                            if (compare_more[c]) begin
                                op_word[c * OPS + o]   <= op_word[c * OPS + o] + 2'd1;
                                op_length[c * OPS + o] <= compare_length[c];
                            end else begin
                                finished = 1'b1;
                            end
                        end
                    end
                    op_inflight[c * OPS + o] <= inflight;
                    op_finished[c][o] <= finished;
                    if (op_valid[c][o] && inflight == 2'd0 && (finished || !(op_useful[c][o] && busy[c])))
                        op_valid[c][o] <= 1'b0;
                end

                // Load every free slot each cycle, so that only the valid bit waits for the
                // late push decision. A slot that is not pushed is loaded again later.
                for (int o = 0; o < OPS; o++) begin
                    if (!op_valid[c][o]) begin
                        op_finished[c][o]   <= 1'b0;
                        op_inflight[c * OPS + o]   <= 2'd0;
                        op_word[c * OPS + o]       <= 2'd0;
                        op_issue_word[c * OPS + o] <= 3'd0;
                        op_first_word[c * OPS + o] <= push_word[c];
                        op_length[c * OPS + o]     <= 4'd0;
                    end
                end
                if (acting && int'(actor) == c && (walk_push || prepend_push))
                    op_valid[c][free_slot[c]] <= 1'b1;
            end
        end
    end

    // load an op slot with its candidate
    for (genvar c = 0; c < WALKS; c++) begin : gen_ops
        for (genvar o = 0; o < OPS; o++) begin : gen_op
            logic op_clk;

            clock_gate u_op_gate (
                .clk      (core_clk),
                .enable   (!op_valid[c][o]),
                .scan_en  (scan_en),
                .gated_clk(op_clk)
            );

            always_ff @(posedge op_clk) begin
                op_epoch[c * OPS + o]      <= epoch[c];
                op_align[c * OPS + o]      <= push_before[c][1:0];
                op_distance[c * OPS + o]   <= prepend[c] ? context_prepend[c][12:0] : context_distance[c][12:0];
                op_record[c * OPS + o]     <= free_record[c];
                op_generation[c * OPS + o] <= record_generation[c * RECORDS + free_record[c]] + 2'd1;
                op_last[c * OPS + o]       <= 2'(({3'd0, push_before[c][1:0]} + {1'b0, left[c]}) >> 2);
            end
        end
    end

    // follow each window read to its compare, the data arriving registered
    // The word and length of the compare are taken while the word is read, with
    // the step that the compare now returning makes to the same op.
    always_ff @(posedge core_clk) begin
        for (int c = 0; c < WALKS; c++) begin
            logic step;
            step = third_valid[c] && third_slot[c] == second_slot[c] && !op_finished[c][second_slot[c]] && compare_more[c];
            if (window_taken[c])
                second_slot[c] <= request_slot[c];
            if (second_valid[c]) begin
                third_slot[c]   <= second_slot[c];
                third_word[c]   <= op_word[c * OPS + second_slot[c]] + 2'(step);
                third_length[c] <= step ? compare_length[c] : op_length[c * OPS + second_slot[c]];
                third_align[c]  <= op_align[c * OPS + second_slot[c]];
            end
        end
    end

    always_comb begin
        for (int c = 0; c < WALKS; c++)
            third_data[c] = window_read_data[c * 64 +: 64];
    end

    // report finished walks
    always_comb begin
        for (int c = 0; c < WALKS; c++) begin
            result_valid[c]               = done[c] && !dispatch_valid[c];
            result_position[c * 16 +: 16] = position[c];
            result_length[c * 4 +: 4]     = best_length[c];
            result_distance[c * 13 +: 13] = best_distance[c];
            result_count[c * 4 +: 4]      = count[c];
            result_earlier[c]             = best_earlier[c];
        end
    end

endmodule
