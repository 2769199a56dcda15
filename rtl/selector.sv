// Parse selector

module selector #(
    parameter int LANES    = 4,
    parameter int WALKS    = 2,
    parameter int SEARCHES = 16,
    parameter int INDEX_BITS = $clog2(SEARCHES)
) (
    input  logic                   core_clk,
    input  logic                   reset,
    input  logic                   scan_en,
    input  logic                   parse_start,
    input  logic [15:0]            group_count,
    input  logic                   clearing,
    output logic                   parse_busy,

    input  logic [1023:0]          ring_data,
    input  logic [15:0]            ring_last,
    input  logic [13:0]            write_word,
    input  logic                   group_valid,
    input  logic [31:0]            group_length,
    output logic                   group_pop,
    output logic [15:0]            resolved,
    output logic [16*(LANES+3)-1:0] resolved_copies,

    input  logic [1:0]             alloc_take,
    input  logic [31:0]            alloc_position,
    input  logic [21:0]            alloc_hash,
    input  logic [1:0]             alloc_has_hash,
    input  logic [7:0]             alloc_left,
    input  logic [25:0]            alloc_origin,

    input  logic [1:0]             capture_valid,
    input  logic [2*INDEX_BITS-1:0] capture_index,
    input  logic [31:0]            capture_start,
    input  logic [31:0]            capture_position,
    output logic                   commit_valid,
    output logic [INDEX_BITS-1:0]  commit_index,
    output logic [15:0]            commit_position,
    input  logic                   chain_valid,
    input  logic [15:0]            chain_position,
    input  logic [15:0]            chain_value,

    output logic [2*WALKS*LANES-1:0] dispatch_target,
    output logic [2*WALKS*LANES-1:0] symbols_target,
    output logic [31:0]            dispatch_position,
    output logic [21:0]            dispatch_hash,
    output logic [31:0]            dispatch_start,
    output logic [25:0]            dispatch_limit,
    output logic [25:0]            dispatch_origin,
    output logic [7:0]             dispatch_left,
    output logic [415:0]           dispatch_symbols,
    output logic                   restart_valid,
    output logic [10:0]            restart_hash,
    output logic [15:0]            restart_position,
    input  logic [WALKS*LANES-1:0] context_busy,
    input  logic [WALKS*LANES-1:0] result_valid,
    input  logic [WALKS*LANES*16-1:0] result_position,
    input  logic [WALKS*LANES*4-1:0] result_length,
    input  logic [WALKS*LANES*13-1:0] result_distance,
    input  logic [WALKS*LANES*4-1:0] result_count,
    input  logic [WALKS*LANES-1:0] result_earlier,
    output logic [WALKS*LANES-1:0] result_accept,

    output logic                   assembly_valid,
    output logic [13:0]            assembly_word,
    output logic [63:0]            assembly_data,
    output logic                   chain_write_valid,
    output logic [13:0]            chain_write_word,
    output logic [63:0]            chain_write_data,

    output logic [1:0]             select_request,
    output logic [27:0]            select_word,
    input  logic [1:0]             select_grant,
    input  logic [127:0]           select_read_data,

    output logic                   step_valid,
    input  logic                   step_ready,
    output logic [1:0]             step_kind,
    output logic [15:0]            step_symbol,
    output logic [15:0]            step_prev,
    output logic [8:0]             step_length,
    output logic [12:0]            step_distance,
    output logic [31:0]            step_count
);

    localparam int CONTEXTS = WALKS * LANES;
    localparam int CONTEXT_BITS = $clog2(CONTEXTS);

    localparam logic [2:0] STATE_FREE   = 3'd0;
    localparam logic [2:0] STATE_NOHASH = 3'd1;
    localparam logic [2:0] STATE_HEAD   = 3'd2;
    localparam logic [2:0] STATE_READY  = 3'd3;
    localparam logic [2:0] STATE_WALK   = 3'd4;
    localparam logic [2:0] STATE_DONE   = 3'd5;
    localparam logic [2:0] STATE_NEAR   = 3'd6;

    localparam logic [1:0] KIND_LITERAL = 2'd0;
    localparam logic [1:0] KIND_COPY    = 2'd1;
    localparam logic [1:0] KIND_END     = 2'd2;

    // accept rule, the same as in the match lanes
    function automatic logic accept(input logic [3:0] length, input logic [12:0] distance);
        accept = (length >= 4'd4);
    endfunction

    // lengths past eight only extend a copy, they never rank a candidate
    function automatic logic [3:0] ranked(input logic [3:0] length);
        ranked = (length > 4'd8) ? 4'd8 : length;
    endfunction

    // pick the word at a ring word index plus a fixed step
    // The step rotates the list of words rather than adding to the index, so every pick
    // of one read shares the decode of the index and carries no adder.
    function automatic logic [63:0] word_at(input logic [1023:0] ring, input logic [3:0] word, input int step);
        logic [63:0] rotated [0:15];
        for (int i = 0; i < 16; i++)
            rotated[i] = ring[((i + step) % 16) * 64 +: 64];
        word_at = rotated[word];
    endfunction

    // fetch thirteen residuals from a position at any alignment by whole words
    function automatic logic [207:0] thirteen_at(input logic [1023:0] ring, input logic [5:0] position);
        logic [255:0] words;
        for (int k = 0; k < 4; k++)
            words[k * 64 +: 64] = word_at(ring, position[5:2], k);
        thirteen_at = 208'(words >> {position[1:0], 4'd0});
    endfunction

    // split the entries at the parse position, the upper part being older
    function automatic logic [SEARCHES-1:0] from_parse(input logic [INDEX_BITS-1:0] start);
        for (int e = 0; e < SEARCHES; e++)
            from_parse[e] = (INDEX_BITS'(e) >= start);
    endfunction

    function automatic logic [SEARCHES-1:0] lowest(input logic [SEARCHES-1:0] entries);
        logic below;
        below = 1'b0;
        for (int e = 0; e < SEARCHES; e++) begin
            lowest[e] = entries[e] && !below;
            below     = below || entries[e];
        end
    endfunction

    function automatic logic [INDEX_BITS-1:0] index_of(input logic [SEARCHES-1:0] onehot);
        index_of = '0;
        for (int e = 0; e < SEARCHES; e++)
            index_of = index_of | ({INDEX_BITS{onehot[e]}} & INDEX_BITS'(e));
    endfunction

    // fetch the thirteen residuals from p - 1 of a one-hot entry
    function automatic logic [207:0] thirteen_of(input logic [1023:0] ring, input logic [SEARCHES-1:0] onehot,
                                                 input logic [SEARCHES-1:0] select);
        logic [15:0]  word_pick;
        logic [1:0]   align;
        logic [255:0] words;
        word_pick = '0;
        align     = '0;
        for (int e = 0; e < SEARCHES; e++) begin
            int first [0:1];
            first[0] = (2 * e + 63) % 64;
            first[1] = 2 * e;
            for (int b = 0; b < 2; b++) begin
                word_pick[first[b] / 4] = word_pick[first[b] / 4] | (onehot[e] && select[e] == b[0]);
                align = align | ({2{onehot[e] && select[e] == b[0]}} & 2'(first[b] % 4));
            end
        end
        words = '0;
        for (int j = 0; j < 16; j++)
            for (int k = 0; k < 4; k++)
                words[k * 64 +: 64] = words[k * 64 +: 64] | ({64{word_pick[j]}} & ring[((j + k) % 16) * 64 +: 64]);
        thirteen_of = 208'(words >> {align, 4'd0});
    endfunction

    // distance limit from the capped group offset
    function automatic logic [12:0] limit_of(input logic [12:0] origin);
        limit_of = (origin == 13'd8129) ? 13'd8128 : origin;
    endfunction

    // search table
    logic [2:0]  entry_state    [0:SEARCHES-1];
    logic [14-INDEX_BITS:0] entry_block [0:SEARCHES-1];
    logic [15:0] entry_position [0:SEARCHES-1];
    logic [10:0] entry_hash     [0:SEARCHES-1];
    logic [15:0] entry_start    [0:SEARCHES-1];
    logic [3:0]  entry_length   [0:SEARCHES-1];
    logic [12:0] entry_distance [0:SEARCHES-1];
    logic [3:0]  entry_left     [0:SEARCHES-1];
    logic [12:0] entry_origin   [0:SEARCHES-1];
    logic [3:0]  entry_count    [0:SEARCHES-1];
    logic [SEARCHES-1:0] entry_select;
    logic [SEARCHES-1:0] entry_earlier;
    logic [SEARCHES-1:0] entry_inserted;

    // parse position
    logic [31:0] offset;
    logic [15:0] previous;
    logic [13:0] resolved_word;
    logic [15:0] lookahead_position;
    logic [15:0] pick_position;
    logic [15:0] insert_position;
    logic [15:0] extend_position;
    logic [15:0] current_symbol;
    logic [207:0] ahead_symbols;
    logic        word_ready;
    logic        group_end;
    logic [INDEX_BITS-1:0] index;
    logic        entry_match;

    // output queue
    logic [39:0] out_entry [0:3];
    logic [1:0]  out_head;
    logic [1:0]  out_tail;
    logic [2:0]  out_count;
    logic        out_space;
    logic        out_push;
    logic [39:0] out_word;
    logic        out_pop;

    // step decision
    logic        step_take;
    logic        step_insert;
    logic        step_extend;
    logic [15:0] step_next;
    logic [31:0] offset_next;
    logic [15:0] previous_next;

    // extension
    logic        extend_active;
    logic        extend_tag;
    logic [15:0] extend_start;
    logic [31:0] extend_offset;
    logic [12:0] extend_distance;
    logic [15:0] extend_source;
    logic [15:0] extend_prev;
    logic [13:0] extend_issue;
    logic [8:0]  extend_limit;
    logic [1:0]  extend_issue_ok;
    logic [1:0]  second_valid;
    logic        second_tag;
    logic [13:0] second_word;
    logic [1:0]  third_valid;
    logic        third_tag;
    logic [13:0] third_word;
    logic [15:0] third_base;
    logic [127:0] third_data;
    logic        third_use;
    logic [8:0]  compare_length;
    logic        compare_stop;
    logic        compare_extended;
    logic [15:0] compare_last;
    logic        extend_finish;
    logic [15:0] extend_prev_symbol;
    logic        extend_earlier;
    logic [127:0] target_side;

    // group bookkeeping
    logic [15:0] groups_total;
    logic [15:0] groups_sent;

    // keep only the upper position bits of a search, its index giving the rest
    always_comb begin
        for (int e = 0; e < SEARCHES; e++)
            entry_position[e] = {entry_block[e], INDEX_BITS'(e), entry_select[e]};
    end

    assign resolved_word  = resolved[15:2];
    assign ahead_symbols  = thirteen_at(ring_data, lookahead_position[5:0]);
    assign current_symbol = ahead_symbols[15:0];
    assign word_ready     = (write_word != resolved_word);
    assign group_end      = group_valid && (offset == group_length);
    assign index          = resolved[INDEX_BITS:1];
    assign out_space      = (out_count <= 3'd2);

    // match the searches of the parse pair and of the next pair by their upper position bits
    // An entry's index is its position bits [INDEX_BITS:1], so the entry at the parse
    // index holds the parse pair when its upper bits are the parse block.
    logic [SEARCHES-1:0]    parse_upper;
    logic [14-INDEX_BITS:0] parse_block;
    logic [INDEX_BITS-1:0]  next_index;
    logic [14-INDEX_BITS:0] next_block;
    logic                   next_match;

    assign parse_upper = from_parse(pick_position[INDEX_BITS:1]);
    assign parse_block = resolved[15:INDEX_BITS+1];
    assign next_index  = index + INDEX_BITS'(1);
    assign next_block  = (&index) ? parse_block + 1'b1 : parse_block;
    assign entry_match = entry_state[index] != STATE_FREE && entry_block[index] == parse_block;
    assign next_match  = entry_state[next_index] != STATE_FREE && entry_block[next_index] == next_block;

    // tell live searches from the ones just passed by the lowest block bit
    // Dispatch and the near compare pick by this test alone. A search passed more than
    // a block ago can slip through, and then a lane drops it or its result goes unread.
    logic [SEARCHES-1:0] entry_recent;

    always_comb begin
        for (int e = 0; e < SEARCHES; e++)
            entry_recent[e] = entry_block[e][0] == (pick_position[INDEX_BITS + 1] ^ !parse_upper[e]);
    end

    // read the results of the parse pair and the next pair
    // A result still on its bus or in the near load is taken from there, so that the
    // step does not wait for the entry to load it.
    logic [1:0]            bus_valid;
    logic [INDEX_BITS-1:0] bus_entry    [0:1];
    logic [1:0]            bus_block;
    logic [3:0]            bus_length   [0:1];
    logic [12:0]           bus_distance [0:1];
    logic [3:0]            bus_count    [0:1];
    logic [1:0]            bus_earlier;
    logic [SEARCHES-1:0]   restart_seen;
    logic                  near_load;
    logic                  near_count;
    logic                  near_done;
    logic [INDEX_BITS-1:0] near_load_entry;
    logic [3:0]            near_load_length;
    logic [12:0]           near_load_distance;
    logic                  near_load_earlier;
    logic [15:0]           near_load_span;
    logic [12:0]           near_load_limit;
    logic [3:0]            near_load_best;
    // the accept rule of the near compare between kept wires, as in the match lanes
    (* keep *) logic [3:0]  near_accept_length;
    (* keep *) logic [12:0] near_accept_distance;
    (* keep *) logic        near_accept;

    logic [INDEX_BITS-1:0] reader_index    [0:1];
    logic [1:0]            reader_bit;
    logic [1:0]            reader_done;
    logic [3:0]            reader_length   [0:1];
    logic [12:0]           reader_distance [0:1];
    logic [1:0]            reader_earlier;

    assign reader_index[0] = index;
    assign reader_bit[0]   = resolved[INDEX_BITS + 1];
    assign reader_index[1] = next_index;
    assign reader_bit[1]   = next_block[0];

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            logic [1:0] hit;
            logic       on_bus;
            logic       in_near;
            for (int k = 0; k < 2; k++)
                hit[k] = bus_valid[k] && bus_entry[k] == reader_index[r] && bus_block[k] == reader_bit[r];
            on_bus  = (|hit) && entry_state[reader_index[r]] == STATE_WALK && !restart_seen[reader_index[r]];
            in_near = near_load && near_load_entry == reader_index[r];
            reader_done[r] = entry_state[reader_index[r]] == STATE_DONE || on_bus;
            if (on_bus) begin
                reader_length[r]   = hit[1] ? bus_length[1] : bus_length[0];
                reader_distance[r] = hit[1] ? bus_distance[1] : bus_distance[0];
                reader_earlier[r]  = hit[1] ? bus_earlier[1] : bus_earlier[0];
            end else if (in_near) begin
                reader_length[r]   = near_load_length;
                reader_distance[r] = near_load_distance;
                reader_earlier[r]  = near_load_earlier;
            end else begin
                reader_length[r]   = entry_length[reader_index[r]];
                reader_distance[r] = entry_distance[reader_index[r]];
                reader_earlier[r]  = entry_earlier[reader_index[r]];
            end
        end
    end

    // find the searches of the parse position and of the next position
    // Position i + 1 lies in the parse pair when i is even and in the next pair when i
    // is odd. A tlast word's last position has no next position in the group.
    logic                  own_searched;
    logic                  own_inserted;
    logic                  own_captured;
    logic                  own_done;
    logic [3:0]            own_length;
    logic [12:0]           own_distance;
    logic                  next_known;
    logic                  next_searched;
    logic                  next_inserted;
    logic                  next_captured;
    logic                  next_done;
    logic [3:0]            next_length;
    logic [12:0]           next_distance;
    logic                  next_earlier;
    logic [INDEX_BITS-1:0] next_entry;

    always_comb begin
        logic next_in_group;
        next_in_group = !(resolved[1:0] == 2'd3 && ring_last[resolved[5:2]]);
        own_searched  = entry_state[index] != STATE_NOHASH && entry_select[index] == resolved[0];
        own_inserted  = entry_inserted[index];
        own_captured  = entry_state[index] >= STATE_READY;
        own_done      = reader_done[0];
        own_length    = reader_length[0];
        own_distance  = reader_distance[0];
        if (!resolved[0]) begin
            next_entry    = index;
            next_known    = 1'b1;
            next_searched = entry_state[index] != STATE_NOHASH && entry_select[index];
            next_done     = reader_done[0];
            next_length   = reader_length[0];
            next_distance = reader_distance[0];
            next_earlier  = reader_earlier[0];
        end else begin
            next_entry    = next_index;
            next_known    = !next_in_group || next_match;
            next_searched = next_in_group && entry_state[next_index] != STATE_NOHASH && !entry_select[next_index];
            next_done     = reader_done[1];
            next_length   = reader_length[1];
            next_distance = reader_distance[1];
            next_earlier  = reader_earlier[1];
        end
        next_inserted = entry_inserted[next_entry];
        next_captured = entry_state[next_entry] >= STATE_READY;
    end

    // insert a searched position once no earlier copy can cover it
    // The parse position reaching p inserts p, and so does the parse position at p - 1
    // when p - 1 has no copy of its own search. Inserts follow the committed parse
    // position, which stands still while an extension runs, so that no position inside
    // a copy being extended is inserted.
    logic                  insert_own;
    logic                  insert_next;
    logic [INDEX_BITS-1:0] insert_index_now;
    logic [15:0]           insert_position_now;
    logic [15:0]           insert_after;

    assign insert_after = insert_position + 16'd1;

    always_comb begin
        logic open;
        open        = !extend_active && !clearing && !group_end && word_ready && entry_match;
        insert_own  = open && own_searched && own_captured && !own_inserted;
        insert_next = open && !insert_own && next_known && next_searched && next_captured && !next_inserted
                      && (!own_searched || (own_inserted && own_done && own_length == 4'd0));
        insert_index_now    = insert_own ? index : next_entry;
        insert_position_now = insert_own ? insert_position : insert_after;
    end

    assign step_insert = insert_own || insert_next;

    // decide the step at the parse position
    // A position without a copy of its own waits for the search at i + 1, which may
    // start its copy one residual earlier. That result is used only once the parse
    // position's own insert is an earlier cycle's, which every result then includes.
    logic [3:0]  step_advance;
    logic        step_end;
    logic        step_earlier;
    logic [12:0] step_distance_pick;

    always_comb begin
        logic own_copy;
        logic own_clear;
        logic next_ready;
        step_take     = 1'b0;
        step_extend   = 1'b0;
        step_end      = 1'b0;
        step_earlier  = 1'b0;
        step_advance  = 4'd0;
        previous_next = previous;
        out_push      = 1'b0;
        out_word      = 40'd0;
        group_pop     = 1'b0;
        step_distance_pick = own_distance;
        own_copy   = own_searched && own_done && own_length != 4'd0;
        own_clear  = !own_searched || (own_done && own_length == 4'd0);
        next_ready = next_known && (!next_searched || (next_done && (!own_searched || own_inserted)));
        if (!extend_active && out_space && !clearing) begin
            if (group_end) begin
                step_take     = 1'b1;
                step_end      = 1'b1;
                out_push      = 1'b1;
                out_word      = {KIND_END, 6'd0, group_length};
                group_pop     = 1'b1;
                step_advance  = {2'd0, 2'(-resolved[1:0])};
                previous_next = 16'd0;
            end else if (word_ready && entry_match && own_copy) begin
                step_take = 1'b1;
                if (own_length != 4'd12) begin
                    step_advance  = own_length;
                    out_push      = 1'b1;
                    out_word      = {KIND_COPY, previous, 5'd0, own_length, own_distance};
                    previous_next = ahead_symbols[(own_length - 4'd1) * 16 +: 16];
                end else begin
                    step_advance = 4'd12;
                    step_extend  = 1'b1;
                end
            end else if (word_ready && entry_match && own_clear && next_ready) begin
                step_take = 1'b1;
                if (next_searched && next_length != 4'd0 && next_earlier) begin
                    step_earlier       = 1'b1;
                    step_distance_pick = next_distance;
                    if (next_length != 4'd12) begin
                        step_advance  = next_length + 4'd1;
                        out_push      = 1'b1;
                        out_word      = {KIND_COPY, previous, 5'd0, next_length + 4'd1, next_distance};
                        previous_next = ahead_symbols[next_length * 16 +: 16];
                    end else begin
                        step_advance = 4'd13;
                        step_extend  = 1'b1;
                    end
                end else begin
                    step_advance  = 4'd1;
                    out_push      = 1'b1;
                    out_word      = {KIND_LITERAL, previous, 6'd0, current_symbol};
                    previous_next = current_symbol;
                end
            end
        end
        if (extend_finish) begin
            out_push      = 1'b1;
            out_word      = {KIND_COPY, extend_prev, compare_length, extend_distance};
            previous_next = compare_last;
        end
    end

    // add the advance to the parse position and the offset
    // The upper position bits are incremented ahead of the decision and taken on a carry
    // out of the low four, so the decision only reaches a four-bit adder. The parse
    // position and the offset have moved by the current length since an extension
    // started, so only compared words that extend the copy move them then.
    logic [4:0]  position_low;
    logic [11:0] position_high;

    always_comb begin
        position_high = resolved[15:4] + 12'd1;
        position_low  = 5'(resolved[3:0]) + 5'(step_advance);
        if (compare_extended) begin
            step_next   = extend_start + 16'(check_length);
            offset_next = extend_offset + 32'(check_length);
        end else begin
            step_next   = {position_low[4] ? position_high : resolved[15:4], position_low[3:0]};
            offset_next = step_end ? 32'd0 : offset + 32'(step_advance);
        end
    end

    assign commit_valid    = step_insert;
    assign commit_index    = insert_index_now;
    assign commit_position = insert_position_now;

    // advance the parse position
    // The other units take their own copies of it, one a lane, and so do the lookahead
    // reads, the live test, the insert loads and the extension checks, to keep the
    // fan-out of the step decision's own register low.
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            resolved <= 16'd0;
            resolved_copies <= '0;
            lookahead_position <= 16'd0;
            pick_position <= 16'd0;
            insert_position <= 16'd0;
            extend_position <= 16'd0;
            offset   <= 32'd0;
            previous <= 16'd0;
        end else begin
            resolved <= step_next;
            resolved_copies <= {(LANES + 3){step_next}};
            lookahead_position <= step_next;
            pick_position <= step_next;
            insert_position <= step_next;
            extend_position <= step_next;
            offset   <= offset_next;
            previous <= previous_next;
        end
    end

    // extend a copy of twelve past the lane compare
    // register the group limit with the group state and written words it came from
    // An extension issues only from these three taken in the same cycle, so a group
    // end that arrives with its last word is never passed. The written words are
    // registered as a distance ahead of the parse word in the issue check below.
    logic [31:0] limit_base;
    logic        extend_known;

    assign limit_base = extend_active ? extend_offset : offset;

    always_ff @(posedge core_clk) begin
        extend_known   <= group_valid;
        extend_limit   <= (group_valid && (group_length - limit_base) < 32'd259) ? 9'(group_length - limit_base) : 9'd259;
    end

    // read two source words a cycle, the second only behind the first
    // The offset of the next word from the copy source and the last lookahead word that
    // it needs step along with the issue, which keeps the issue check free of adders.
    // The lookahead word and the written word are compared as distances ahead of the parse
    // word of the cycle before, and registered for each issue step. The parse only
    // moves toward both words, so the order of the two distances is the order from the
    // present parse word.
    logic [15:0] issue_offset;
    logic [13:0] issue_target;
    logic [13:0] issue_ahead;
    logic [13:0] written_ahead;
    logic [13:0] start_ahead;
    logic [1:0]  ahead_ok;

    always_comb begin
        for (int k = 0; k < 2; k++)
            extend_issue_ok[k] = extend_active && issue_offset + 16'(4 * k) < {7'd0, extend_limit}
                                 && (extend_known || ahead_ok[k]);
    end

    // compare the distances of the next cycle
    // With r the parse position's alignment plus one for a copy started one earlier, the
    // first word's last lookahead word lies (r + 15 - ((r - distance) mod 4)) / 4 words
    // past the parse word.
    logic [2:0] start_align;

    always_comb begin
        start_align   = 3'(insert_position[1:0]) + 3'(step_earlier);
        written_ahead = write_word - extend_position[15:2];
        issue_ahead   = issue_target - extend_position[15:2];
        start_ahead   = 14'((5'(start_align) + 5'd15 - 5'(2'(start_align[1:0] - step_distance_pick[1:0]))) >> 2);
    end

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < 2; k++) begin
            if (step_extend)
                ahead_ok[k] <= 14'(start_ahead + 14'(k)) < written_ahead;
            else if (!(select_request[0] && select_grant[0]))
                ahead_ok[k] <= 14'(issue_ahead + 14'(k)) < written_ahead;
            else if (select_request[1] && select_grant[1])
                ahead_ok[k] <= 14'(issue_ahead + 14'(k + 2)) < written_ahead;
            else
                ahead_ok[k] <= 14'(issue_ahead + 14'(k + 1)) < written_ahead;
        end
    end

    assign third_data     = select_read_data;
    assign select_request = {extend_issue_ok[1] && extend_issue_ok[0], extend_issue_ok[0]};
    assign select_word    = {extend_issue + 14'd1, extend_issue};

    // compare up to two source words against the lookahead
    // Source words are compared once each and in order, so only the first one holds
    // residuals that the copy of twelve already covers, or of thirteen for a copy started
    // one earlier. The compare therefore masks below that length rather than below the
    // parse position, and its result is applied a cycle later.
    logic        check_valid;
    logic        check_tag;
    logic [15:0] check_target;
    logic [13:0] check_above;
    logic        check_any;
    logic        check_run;
    logic        check_full;
    logic [8:0]  check_length;
    logic [15:0] check_last;

    always_ff @(posedge core_clk) begin
        logic        run;
        logic        any;
        logic [15:0] relative;
        logic [8:0]  length;
        logic [15:0] last;
        logic        full;
        run    = 1'b1;
        any    = 1'b0;
        full   = 1'b0;
        length = 9'd0;
        last   = 16'd0;
        for (int q = 0; q < 8; q++) begin
            relative = third_base + 16'(q);
            if (third_valid[q / 4] && relative >= 16'(12 + extend_earlier) && relative < {7'd0, extend_limit}) begin
                if (run && third_data[q * 16 +: 16] == target_side[q * 16 +: 16]) begin
                    any    = 1'b1;
                    length = 9'(relative + 16'd1);
                    full   = (relative + 16'd1 == {7'd0, extend_limit});
                    last   = third_data[q * 16 +: 16];
                end else begin
                    run = 1'b0;
                end
            end
        end
        check_tag    <= third_tag;
        check_target <= {third_word, 2'b00} + {3'd0, extend_distance};
        check_above  <= 14'(({third_word, 2'b00} + {3'd0, extend_distance} + 16'd4) >> 2);
        check_any    <= any;
        check_run    <= run;
        check_full   <= full;
        check_length <= length;
        check_last   <= last;
    end

    // apply the compared words when they continue the copy
    // The compared word is the one at the copy source of the parse position when the
    // parse position lies within three of the word's target, so the check needs no
    // subtraction behind the parse position.
    logic [8:0] length_now;
    logic       word_current;

    always_comb begin
        length_now       = 9'(16'(extend_position - extend_start));
        word_current     = (extend_position[15:2] == check_target[15:2] && extend_position[1:0] >= check_target[1:0])
                           || (extend_position[15:2] == check_above && extend_position[1:0] < check_target[1:0]);
        third_use        = extend_active && check_valid && check_tag == extend_tag && word_current;
        compare_extended = third_use && check_any;
        compare_length   = compare_extended ? check_length : length_now;
        compare_last     = compare_extended ? check_last : extend_prev_symbol;
        compare_stop     = !check_run || (check_any && check_full);
        extend_finish    = extend_active && ((third_use && compare_stop) || length_now == extend_limit);
    end

    // check that the parse position and the offset moved together with the extension
    always_ff @(posedge core_clk) begin
        if (!reset && !parse_start && extend_active)
            assert (16'(extend_start + 16'(length_now)) == resolved && offset == extend_offset + 32'(length_now));
    end

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            extend_active <= 1'b0;
            extend_tag    <= 1'b0;
            second_valid  <= 2'b00;
            third_valid   <= 2'b00;
            check_valid   <= 1'b0;
        end else begin
            second_valid <= select_request & select_grant & {select_grant[0], 1'b1};
            third_valid  <= second_valid;
            check_valid  <= third_valid[0];
            if (step_extend) begin
                extend_active <= 1'b1;
                extend_tag    <= !extend_tag;
            end else if (extend_finish) begin
                extend_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        logic [15:0] source;
        logic [15:0] first_source;
        source       = insert_position - {3'd0, step_distance_pick};
        first_source = source + 16'd12 + 16'(step_earlier);
        if (step_extend) begin
            extend_start       <= insert_position;
            extend_offset      <= offset;
            extend_distance    <= step_distance_pick;
            extend_earlier     <= step_earlier;
            extend_source      <= source;
            extend_issue       <= first_source[15:2];
            issue_offset       <= 16'd12 + 16'(step_earlier) - 16'(first_source[1:0]);
            issue_target       <= 14'(16'({first_source[15:2], 2'b11} + {3'd0, step_distance_pick}) >> 2);
            extend_prev        <= previous;
            extend_prev_symbol <= step_earlier ? ahead_symbols[207:192] : ahead_symbols[191:176];
        end else begin
            if (select_request[0] && select_grant[0]) begin
                extend_issue <= extend_issue + ((select_request[1] && select_grant[1]) ? 14'd2 : 14'd1);
                issue_offset <= issue_offset + ((select_request[1] && select_grant[1]) ? 16'd8 : 16'd4);
                issue_target <= issue_target + ((select_request[1] && select_grant[1]) ? 14'd2 : 14'd1);
            end
            if (third_use)
                extend_prev_symbol <= compare_last;
        end
        second_tag  <= extend_tag;
        second_word <= extend_issue;
        third_tag   <= second_tag;
        third_word  <= second_word;
        third_base  <= {second_word, 2'b00} - extend_source;
        target_side <= 128'(thirteen_at(ring_data, 6'({second_word, 2'b00} + {3'd0, extend_distance})));
    end

    // queue the steps
    assign out_pop = step_valid && step_ready;

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            out_head  <= 2'd0;
            out_tail  <= 2'd0;
            out_count <= 3'd0;
        end else begin
            if (out_push)
                out_tail <= out_tail + 2'd1;
            if (out_pop)
                out_head <= out_head + 2'd1;
            out_count <= out_count + 3'(out_push) - 3'(out_pop);
        end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_out
        logic out_clk;

        clock_gate u_out_gate (
            .clk      (core_clk),
            .enable   (out_push && out_tail == 2'(k)),
            .scan_en  (scan_en),
            .gated_clk(out_clk)
        );

        always_ff @(posedge out_clk) begin
            out_entry[k] <= out_word;
        end
    end

    assign step_valid    = (out_count != 3'd0);
    // unpack the queued step
    // A queue entry holds the kind and 38 bits: the previous residual and either the
    // literal or the copy's length and distance, or else the group end's count across both.
    logic [39:0] out_head_word;

    assign out_head_word = out_entry[out_head];
    assign step_kind     = out_head_word[39:38];
    assign step_symbol   = (step_kind == KIND_LITERAL) ? out_head_word[15:0] : 16'd0;
    assign step_prev     = (step_kind == KIND_END) ? 16'd0 : out_head_word[37:22];
    assign step_length   = (step_kind == KIND_COPY) ? out_head_word[21:13] : 9'd0;
    assign step_distance = (step_kind == KIND_COPY) ? out_head_word[12:0] : 13'd0;
    assign step_count    = (step_kind == KIND_END) ? out_head_word[31:0] : 32'd0;

    // stay busy until the last group end is sent
    always_ff @(posedge core_clk) begin
        if (reset) begin
            parse_busy   <= 1'b0;
            groups_total <= 16'd0;
            groups_sent  <= 16'd0;
        end else if (parse_start) begin
            parse_busy   <= 1'b1;
            groups_total <= group_count;
            groups_sent  <= 16'd0;
        end else begin
            if (out_pop && step_kind == KIND_END)
                groups_sent <= groups_sent + 16'd1;
            if (!clearing && groups_sent == groups_total)
                parse_busy <= 1'b0;
        end
    end

    // dispatch the two oldest ready searches to free contexts
    logic [1:0]            found_entry;
    logic [INDEX_BITS-1:0] chosen_entry   [0:1];
    logic [SEARCHES-1:0]   chosen_onehot  [0:1];
    logic [1:0]            found_context;
    logic [CONTEXT_BITS-1:0] chosen_context [0:1];
    logic [CONTEXTS-1:0]   context_free;
    logic [CONTEXTS-1:0]   free_left;
    logic [1:0]            dispatch_now;
    logic [SEARCHES-1:0]   ready_entries;
    logic [SEARCHES-1:0]   ready_upper;
    logic [SEARCHES-1:0]   ready_lower;
    logic [SEARCHES-1:0]   upper_first;
    logic [SEARCHES-1:0]   lower_first;
    logic [SEARCHES-1:0]   upper_rest;
    logic [SEARCHES-1:0]   lower_rest;

    always_comb begin
        for (int e = 0; e < SEARCHES; e++)
            ready_entries[e] = entry_recent[e] && entry_state[e] == STATE_READY;
        ready_upper     = ready_entries & parse_upper;
        ready_lower     = ready_entries & ~parse_upper;
        upper_first     = lowest(ready_upper);
        lower_first     = lowest(ready_lower);
        upper_rest      = ready_upper & ~upper_first;
        lower_rest      = ready_lower & ~lower_first;
        found_entry[0]  = |ready_entries;
        found_entry[1]  = (|upper_rest) || ((|ready_upper) && (|ready_lower)) || (|lower_rest);
        chosen_onehot[0] = (|ready_upper) ? upper_first : lower_first;
        if (|upper_rest)
            chosen_onehot[1] = lowest(upper_rest);
        else if (|ready_upper)
            chosen_onehot[1] = lower_first;
        else
            chosen_onehot[1] = lowest(lower_rest);
        for (int k = 0; k < 2; k++)
            chosen_entry[k] = index_of(chosen_onehot[k]);
        for (int x = 0; x < CONTEXTS; x++)
            context_free[x] = !context_busy[x] && !dispatch_target[x] && !dispatch_target[CONTEXTS + x];
        found_context     = 2'b00;
        chosen_context[0] = '0;
        chosen_context[1] = '0;
        for (int x = 0; x < CONTEXTS; x++) begin
            if (context_free[x]) begin
                if (!found_context[0])
                    found_context[0] = 1'b1;
                else
                    found_context[1] = 1'b1;
            end
        end

        // take the free context of the least busy lane, the second one after the first
        // Walks of one lane share its chain port, so spreading them shortens each walk.
        // The dispatch decision still comes from the plain scan above and does not wait
        // for the lane counts, which only pick the context.
        free_left = context_free;
        for (int k = 0; k < 2; k++) begin
            logic [2:0] least;
            least = 3'd7;
            for (int l = 0; l < LANES; l++) begin
                logic [2:0] used;
                used = 3'd0;
                for (int w = 0; w < WALKS; w++)
                    used = used + 3'(!free_left[l * WALKS + w]);
                if (|free_left[l * WALKS +: WALKS] && used < least) begin
                    least = used;
                    for (int w = WALKS - 1; w >= 0; w--)
                        if (free_left[l * WALKS + w])
                            chosen_context[k] = CONTEXT_BITS'(l * WALKS + w);
                end
            end
            free_left[chosen_context[k]] = 1'b0;
        end
        dispatch_now = found_entry & found_context;
    end

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            dispatch_target <= '0;
            symbols_target  <= '0;
        end else begin
            symbols_target  <= dispatch_target;
            dispatch_target <= '0;
            for (int k = 0; k < 2; k++) begin
                if (dispatch_now[k])
                    dispatch_target[k * CONTEXTS + int'(chosen_context[k])] <= 1'b1;
            end
        end
    end

    // Entry e always holds a position with bits [INDEX_BITS:1] equal to e, and the
    // lookahead is indexed by those bits, so symbols are fetched by entry index.
    for (genvar k = 0; k < 2; k++) begin : gen_dispatch
        logic         bus_clk;
        logic [15:0]  bus_position_out;
        logic [10:0]  bus_hash_out;
        logic [15:0]  bus_start_out;
        logic [12:0]  bus_limit_out;
        logic [12:0]  bus_origin_out;
        logic [3:0]   bus_left_out;
        logic [207:0] bus_symbols_out;
        logic [INDEX_BITS-1:0] bus_entry;
        logic         symbols_clk;

        clock_gate u_dispatch_gate (
            .clk      (core_clk),
            .enable   (dispatch_now[k]),
            .scan_en  (scan_en),
            .gated_clk(bus_clk)
        );

        // pick the fields by the one-hot choice
        logic [15:0] chosen_position;
        logic [10:0] chosen_hash;
        logic [15:0] chosen_start;
        logic [12:0] chosen_origin;
        logic [3:0]  chosen_left;

        always_comb begin
            chosen_position = '0;
            chosen_hash           = '0;
            chosen_start          = '0;
            chosen_origin         = '0;
            chosen_left           = '0;
            for (int e = 0; e < SEARCHES; e++) begin
                chosen_position = chosen_position | ({16{chosen_onehot[k][e]}} & entry_position[e]);
                chosen_hash           = chosen_hash | ({11{chosen_onehot[k][e]}} & entry_hash[e]);
                chosen_start          = chosen_start | ({16{chosen_onehot[k][e]}} & entry_start[e]);
                chosen_origin         = chosen_origin | ({13{chosen_onehot[k][e]}} & entry_origin[e]);
                chosen_left           = chosen_left | ({4{chosen_onehot[k][e]}} & entry_left[e]);
            end
        end

        always_ff @(posedge bus_clk) begin
            bus_position_out <= chosen_position;
            bus_hash_out     <= chosen_hash;
            bus_start_out    <= chosen_start;
            bus_limit_out    <= limit_of(chosen_origin);
            bus_origin_out   <= chosen_origin;
            bus_left_out     <= chosen_left;
            bus_entry        <= chosen_entry[k];
        end

        // send the searched residuals a cycle after the search
        // A context compares its first window word at least three cycles after its
        // dispatch, and a live search's lookahead words stay in place until the parse
        // passes them, so the symbols are read from the registered entry index.
        clock_gate u_symbols_gate (
            .clk      (core_clk),
            .enable   (dispatch_target[k * CONTEXTS +: CONTEXTS] != '0),
            .scan_en  (scan_en),
            .gated_clk(symbols_clk)
        );

        // The residuals run from p - 1, whose word the ring still holds while the parse
        // position is at or below p - 1, the only case in which the one-earlier bit is read.
        always_ff @(posedge symbols_clk) begin
            bus_symbols_out <= thirteen_at(ring_data, 6'({bus_entry, bus_position_out[0]}) - 6'd1);
        end

        assign dispatch_position[k * 16 +: 16]  = bus_position_out;
        assign dispatch_hash[k * 11 +: 11]      = bus_hash_out;
        assign dispatch_start[k * 16 +: 16]     = bus_start_out;
        assign dispatch_limit[k * 13 +: 13]     = bus_limit_out;
        assign dispatch_origin[k * 13 +: 13]    = bus_origin_out;
        assign dispatch_left[k * 4 +: 4]        = bus_left_out;
        assign dispatch_symbols[k * 208 +: 208] = bus_symbols_out;
    end

    // broadcast each insert to the walks of the same hash
    // A search that read its bucket before an older position of its hash was inserted
    // takes that position as its newest candidate, so the parse does not depend on timing.
    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            restart_valid <= 1'b0;
        else
            restart_valid <= step_insert;
    end

    always_ff @(posedge core_clk) begin
        if (step_insert) begin
            restart_hash     <= entry_hash[insert_index_now];
            restart_position <= insert_position_now;
        end
    end

    // compare the newest insert against finished searches of its hash
    // Both sides are still in the lookahead, so a finished search with fewer than eight
    // candidates adds the insert in front of its list here instead of walking again.
    logic [191:0] near_symbols;
    logic [15:0]  near_before;
    logic [207:0] near_side;
    logic [12:0]  near_origin;
    logic [12:0]  near_load_origin;
    logic         near_load_match;
    logic         near_found;
    logic [INDEX_BITS-1:0] near_entry;
    logic [SEARCHES-1:0]   near_onehot;
    logic [3:0]   near_left;
    logic [12:0]  near_limit;
    logic [3:0]   near_best;
    logic [15:0]  near_position;
    logic [3:0]   near_length;
    logic [15:0]  near_distance;
    logic         near_valid;
    logic         near_better;
    logic [SEARCHES-1:0] near_entries;
    logic [SEARCHES-1:0] near_upper;

    logic near_clk;

    clock_gate u_near_gate (
        .clk      (core_clk),
        .enable   (step_insert),
        .scan_en  (scan_en),
        .gated_clk(near_clk)
    );

    // keep the insert's residuals and the one before it for the one-earlier bit
    always_ff @(posedge near_clk) begin
        near_symbols <= insert_own ? ahead_symbols[191:0] : ahead_symbols[207:16];
        near_before  <= insert_own ? previous : ahead_symbols[15:0];
    end

    always_comb begin
        logic run;
        for (int e = 0; e < SEARCHES; e++)
            near_entries[e] = entry_recent[e] && entry_state[e] == STATE_NEAR;
        near_upper = near_entries & parse_upper;
        near_found = |near_entries;
        near_onehot = (|near_upper) ? lowest(near_upper) : lowest(near_entries);
        near_entry  = index_of(near_onehot);
        near_left     = '0;
        near_origin   = '0;
        near_best     = '0;
        near_position = '0;
        for (int e = 0; e < SEARCHES; e++) begin
            near_left     = near_left | ({4{near_onehot[e]}} & entry_left[e]);
            near_origin   = near_origin | ({13{near_onehot[e]}} & entry_origin[e]);
            near_best     = near_best | ({4{near_onehot[e]}} & entry_length[e]);
            near_position = near_position | ({16{near_onehot[e]}} & entry_position[e]);
        end
        near_length = 4'd0;
        run = 1'b1;
        near_limit  = limit_of(near_origin);
        near_side = thirteen_of(ring_data, near_onehot, entry_select);
        for (int q = 0; q < 12; q++) begin
            if (run && 4'(q) < near_left
                && near_side[(q + 1) * 16 +: 16] == near_symbols[q * 16 +: 16])
                near_length = 4'(q + 1);
            else
                run = 1'b0;
        end
        // every waiting search took the newest insert as its start, so the insert
        // register stands in for the picked entry's start
        near_distance = near_position - restart_position;
    end

    // check that every waiting search holds the newest insert as its start
    always_ff @(posedge core_clk) begin
        if (!reset && !parse_start && near_found)
            assert (entry_start[near_entry] == restart_position);
    end

    // judge and load a near result in the next cycle
    // The search is finished from the compare on, so in between only the step decision
    // reads its length and distance, from these registers, and an insert reads its count.
    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            near_done <= 1'b0;
        else
            near_done <= near_found;
    end

    always_ff @(posedge core_clk) begin
        if (near_found) begin
            near_load_entry  <= near_entry;
            near_load_length <= near_length;
            near_load_span   <= near_distance;
            near_load_limit  <= near_limit;
            near_load_origin <= near_origin;
            near_load_match  <= near_side[15:0] == near_before;
            near_load_best   <= near_best;
        end
    end

    always_comb begin
        near_load_distance = near_load_span[12:0];
        near_load_earlier  = near_load_match && near_load_span < {3'd0, near_load_origin};
        near_valid         = near_load_span <= {3'd0, near_load_limit};
        near_accept_length   = ranked(near_load_length);
        near_accept_distance = near_load_distance;
        near_accept          = accept(near_accept_length, near_accept_distance);
        near_better        = near_valid && near_accept
                             && ranked(near_load_length) >= ranked(near_load_best);
        near_load          = near_done && near_better;
        near_count         = near_done && near_valid;
    end

    // take two finished walks a cycle, the others hold their results
    logic [CONTEXT_BITS-1:0] result_start;
    logic [CONTEXTS-1:0]     result_pick [0:1];

    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            result_start <= '0;
        else
            result_start <= (int'(result_start) == CONTEXTS - 1) ? '0 : result_start + CONTEXT_BITS'(1);
    end

    always_comb begin
        logic [1:0] taken;
        taken          = 2'b00;
        result_pick[0] = '0;
        result_pick[1] = '0;
        for (int j = 0; j < CONTEXTS; j++) begin
            int x;
            x = int'(result_start) + j;
            if (x >= CONTEXTS)
                x = x - CONTEXTS;
            if (result_valid[x] && !taken[0]) begin
                taken[0]          = 1'b1;
                result_pick[0][x] = 1'b1;
            end else if (result_valid[x] && !taken[1]) begin
                taken[1]          = 1'b1;
                result_pick[1][x] = 1'b1;
            end
        end
        result_accept = result_pick[0] | result_pick[1];
    end

    // register the two taken results on their buses
    // Entries load from these registers a cycle after the accept, which keeps the
    // lanes' ranking trees off the per-entry loads.

    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            bus_valid <= 2'b00;
        else
            bus_valid <= {|result_pick[1], |result_pick[0]};
    end

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < 2; k++) begin
            logic [15:0] position;
            logic [3:0]  length;
            logic [12:0] distance;
            logic [3:0]  count;
            logic        earlier;
            earlier  = 1'b0;
            position = '0;
            length   = '0;
            distance = '0;
            count    = '0;
            for (int x = 0; x < CONTEXTS; x++) begin
                position = position | ({16{result_pick[k][x]}} & result_position[x * 16 +: 16]);
                length   = length | ({4{result_pick[k][x]}} & result_length[x * 4 +: 4]);
                distance = distance | ({13{result_pick[k][x]}} & result_distance[x * 13 +: 13]);
                count    = count | ({4{result_pick[k][x]}} & result_count[x * 4 +: 4]);
                earlier  = earlier | (result_pick[k][x] & result_earlier[x]);
            end
            if (|result_pick[k]) begin
                bus_entry[k]    <= position[1 +: INDEX_BITS];
                bus_block[k]    <= position[INDEX_BITS + 1];
                bus_length[k]   <= length;
                bus_distance[k] <= distance;
                bus_count[k]    <= count;
                bus_earlier[k]  <= earlier;
            end
        end
    end

    // tell the searches above each possible insert
    // An insert of p reaches only searches above p. The search of p itself and a
    // finished search of p - 1 are older, since an insert can now come before the
    // tokens of its own position and of the one before it.
    logic [SEARCHES-1:0] above_own;
    logic [SEARCHES-1:0] above_next;
    logic [10:0]         insert_hash;

    always_comb begin
        for (int e = 0; e < SEARCHES; e++) begin
            logic [15:0] own_gap;
            logic [15:0] next_gap;
            own_gap       = entry_position[e] - insert_position;
            next_gap      = entry_position[e] - insert_after;
            above_own[e]  = !own_gap[15] && own_gap != 16'd0;
            above_next[e] = !next_gap[15] && next_gap != 16'd0;
        end
        insert_hash = insert_own ? entry_hash[index] : entry_hash[next_entry];
    end

    // finish a search at its head read when its start is no candidate
    // A start at distance 0 or above the limit stops the walk before its first compare,
    // so the search ends there with no candidate and takes no context. The start comes
    // late from the head macro, so it meets only two compares against the bounds
    // p - limit and p, which are worked out from flops.
    logic [1:0] capture_empty;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            logic [INDEX_BITS-1:0] slot;
            logic [15:0]           position;
            logic [15:0]           lowest_start;
            logic [15:0]           start;
            logic                  wrapped;
            slot         = capture_index[b * INDEX_BITS +: INDEX_BITS];
            position     = entry_position[slot];
            lowest_start = position - {3'd0, limit_of(entry_origin[slot])};
            wrapped      = lowest_start > position;
            start        = capture_start[b * 16 +: 16];
            if (wrapped)
                capture_empty[b] = !(start >= lowest_start || start < position);
            else
                capture_empty[b] = !(start >= lowest_start && start < position);
        end
    end

    // update the search table
    for (genvar e = 0; e < SEARCHES; e++) begin : gen_entry
        logic        live_update;
        logic [1:0]  alloc_hit;
        logic        restart;
        logic [1:0]  bus_hit;
        logic        result;
        logic [3:0]  result_len;
        logic [12:0] result_dist;
        logic [3:0]  result_cnt;
        logic        result_earl;
        logic [1:0]  capture_hit;
        logic        capture_none;
        logic [1:0]  dispatch_hit;
        logic        near_hit;
        logic        near_counted;
        logic        count_full;
        logic        result_load;
        logic        start_load;
        logic        count_load;
        logic        best_load;
        logic [2:0]  state_next;
        logic        alloc_clk;
        logic        start_clk;
        logic        count_clk;
        logic        best_clk;

        always_comb begin
            live_update  = !reset && !parse_start;
            alloc_hit[0] = alloc_take[0] && alloc_position[1 +: INDEX_BITS] == INDEX_BITS'(e);
            alloc_hit[1] = alloc_take[1] && alloc_position[17 +: INDEX_BITS] == INDEX_BITS'(e);
            restart = step_insert && (insert_own ? above_own[e] : above_next[e]) && entry_hash[e] == insert_hash
                      && entry_state[e] >= STATE_HEAD;
            for (int b = 0; b < 2; b++)
                bus_hit[b] = bus_valid[b] && bus_entry[b] == INDEX_BITS'(e)
                             && bus_block[b] == entry_block[e][0];
            result      = |bus_hit;
            result_len  = bus_hit[1] ? bus_length[1] : bus_length[0];
            result_dist = bus_hit[1] ? bus_distance[1] : bus_distance[0];
            result_cnt  = bus_hit[1] ? bus_count[1] : bus_count[0];
            result_earl = bus_hit[1] ? bus_earlier[1] : bus_earlier[0];
            for (int b = 0; b < 2; b++)
                capture_hit[b] = capture_valid[b] && capture_index[b * INDEX_BITS +: INDEX_BITS] == INDEX_BITS'(e)
                                 && capture_position[b * 16 + INDEX_BITS + 1] == entry_block[e][0]
                                 && entry_state[e] == STATE_HEAD;
            capture_none = |(capture_hit & capture_empty);
            for (int k = 0; k < 2; k++)
                dispatch_hit[k] = dispatch_now[k] && chosen_onehot[k][e];
            near_hit    = near_found && near_onehot[e];
            near_counted = near_count && near_load_entry == INDEX_BITS'(e);
            count_full   = near_counted ? entry_count[e] >= 4'd7 : entry_count[e] >= 4'd8;
            result_load = result && entry_state[e] == STATE_WALK;

            state_next = entry_state[e];
            if (|capture_hit)
                state_next = capture_none ? STATE_DONE : STATE_READY;
            if (|dispatch_hit)
                state_next = STATE_WALK;
            if (result_load)
                state_next = restart_seen[e] ? STATE_READY : STATE_DONE;
            if (near_hit)
                state_next = STATE_DONE;
            else if (step_insert && entry_state[e] == STATE_NEAR)
                state_next = STATE_READY;
            if (restart) begin
                // a result loading now counts as finished, as it would have been a cycle earlier
                if (state_next == STATE_DONE && ((entry_state[e] == STATE_DONE && !count_full)
                                                 || (result_load && result_cnt < 4'd8)))
                    state_next = STATE_NEAR;
                else if (state_next == STATE_DONE || state_next == STATE_NEAR)
                    state_next = STATE_READY;
            end

            start_load = (|capture_hit) || restart;
            count_load = result_load || near_counted || (|capture_hit);
            best_load  = result_load || (near_load && near_load_entry == INDEX_BITS'(e)) || (|capture_hit);
        end

        always_ff @(posedge core_clk) begin
            if (reset || parse_start)
                entry_state[e] <= STATE_FREE;
            else if (alloc_hit[0])
                entry_state[e] <= alloc_has_hash[0] ? STATE_HEAD : STATE_NOHASH;
            else if (alloc_hit[1])
                entry_state[e] <= alloc_has_hash[1] ? STATE_HEAD : STATE_NOHASH;
            else
                entry_state[e] <= state_next;
        end

        // load the search fields at allocation
        clock_gate u_alloc_gate (
            .clk      (core_clk),
            .enable   (live_update && (|alloc_hit)),
            .scan_en  (scan_en),
            .gated_clk(alloc_clk)
        );

        always_ff @(posedge alloc_clk) begin
            if (alloc_hit[0]) begin
                entry_block[e]    <= alloc_position[15:INDEX_BITS+1];
                entry_select[e]   <= alloc_position[0];
                entry_hash[e]     <= alloc_hash[10:0];
                entry_left[e]     <= alloc_left[3:0];
                entry_origin[e]   <= alloc_origin[12:0];
            end else begin
                entry_block[e]    <= alloc_position[31:INDEX_BITS+17];
                entry_select[e]   <= alloc_position[16];
                entry_hash[e]     <= alloc_hash[21:11];
                entry_left[e]     <= alloc_left[7:4];
                entry_origin[e]   <= alloc_origin[25:13];
            end
        end

        // mark the search inserted, at most once
        always_ff @(posedge core_clk) begin
            if (reset || parse_start || (|alloc_hit))
                entry_inserted[e] <= 1'b0;
            else if (step_insert && insert_index_now == INDEX_BITS'(e))
                entry_inserted[e] <= 1'b1;
        end

        // load the start from the head read or the newest insert
        clock_gate u_start_gate (
            .clk      (core_clk),
            .enable   (live_update && !(|alloc_hit) && start_load),
            .scan_en  (scan_en),
            .gated_clk(start_clk)
        );

        always_ff @(posedge start_clk) begin
            if (restart)
                entry_start[e] <= insert_position_now;
            else if (capture_hit[1])
                entry_start[e] <= capture_start[31:16];
            else
                entry_start[e] <= capture_start[15:0];
        end

        // note an insert that meets a result still on its bus
        // The walk's context was freed by the accept and misses the restart, so the
        // search is walked again from the insert, as for a result taken with an insert.
        always_ff @(posedge core_clk) begin
            if (reset || parse_start)
                restart_seen[e] <= 1'b0;
            else
                restart_seen[e] <= restart;
        end

        // count the candidates and keep the best
        clock_gate u_count_gate (
            .clk      (core_clk),
            .enable   (live_update && !(|alloc_hit) && count_load),
            .scan_en  (scan_en),
            .gated_clk(count_clk)
        );

        // Clear the count and the best at every head read, because a search that
        // finishes there reads them as its result, and any other loads them again.
        always_ff @(posedge count_clk) begin
            if (|capture_hit)
                entry_count[e] <= 4'd0;
            else
                entry_count[e] <= result_load ? result_cnt : entry_count[e] + 4'd1;
        end

        clock_gate u_best_gate (
            .clk      (core_clk),
            .enable   (live_update && !(|alloc_hit) && best_load),
            .scan_en  (scan_en),
            .gated_clk(best_clk)
        );

        always_ff @(posedge best_clk) begin
            if (|capture_hit) begin
                entry_length[e]   <= 4'd0;
                entry_distance[e] <= 13'd0;
                entry_earlier[e]  <= 1'b0;
            end else if (result_load) begin
                entry_length[e]   <= result_len;
                entry_distance[e] <= result_dist;
                entry_earlier[e]  <= result_earl;
            end else begin
                entry_length[e]   <= near_load_length;
                entry_distance[e] <= near_load_distance;
                entry_earlier[e]  <= near_load_earlier;
            end
        end
    end

    // assemble chain words of inserted positions
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            assembly_valid    <= 1'b0;
            chain_write_valid <= 1'b0;
        end else begin
            chain_write_valid <= 1'b0;
            if (chain_valid) begin
                if (assembly_valid && assembly_word == chain_position[15:2]) begin
                    case (chain_position[1:0])
                        2'd0: assembly_data[15:0]  <= chain_value;
                        2'd1: assembly_data[31:16] <= chain_value;
                        2'd2: assembly_data[47:32] <= chain_value;
                        default: assembly_data[63:48] <= chain_value;
                    endcase
                end else begin
                    chain_write_valid <= assembly_valid;
                    chain_write_word  <= assembly_word;
                    chain_write_data  <= assembly_data;
                    assembly_valid    <= 1'b1;
                    assembly_word     <= chain_position[15:2];
                    assembly_data     <= 64'({chain_value} << {chain_position[1:0], 4'd0});
                end
            end
        end
    end

endmodule
