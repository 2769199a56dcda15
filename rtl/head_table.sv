// Head table with search words and sweep

module head_table #(
    parameter int SEARCHES = 16,
    parameter int INDEX_BITS = $clog2(SEARCHES)
) (
    input  logic          core_clk,
    input  logic          reset,
    input  logic          scan_en,
    input  logic          parse_start,
    output logic          clearing,
    input  logic [15:0]   resolved,

    input  logic [1:0]    alloc_valid,
    output logic          alloc_ready,
    input  logic [31:0]   alloc_position,
    input  logic [21:0]   alloc_hash,
    input  logic [1:0]    alloc_has_hash,

    output logic [1:0]    capture_valid,
    output logic [2*INDEX_BITS-1:0] capture_index,
    output logic [31:0]   capture_start,
    output logic [31:0]   capture_position,

    input  logic          commit_valid,
    input  logic [INDEX_BITS-1:0] commit_index,
    input  logic [15:0]   commit_position,
    output logic          chain_valid,
    output logic [15:0]   chain_position,
    output logic [15:0]   chain_value,

    output logic [1:0]    mem_enable,
    output logic [1:0]    mem_write,
    output logic [15:0]   mem_address,
    output logic [127:0]  mem_write_data,
    input  logic [127:0]  mem_read_data
);

    localparam logic [1:0] SWEEP_IDLE = 2'd0;
    localparam logic [1:0] SWEEP_READ = 2'd1;
    localparam logic [1:0] SWEEP_WAIT = 2'd2;
    localparam logic [1:0] SWEEP_HOLD = 2'd3;

    logic [10:0] entry_hash [0:SEARCHES-1];
    logic [63:0] entry_word [0:SEARCHES-1];
    logic [15:0] entry_bucket [0:SEARCHES*4-1];

    // clear
    logic [7:0]  clear_row;

    // search reads, queued by bank
    localparam int QUEUE = 4;

    logic [INDEX_BITS-1:0] queue_index    [0:2*QUEUE-1];
    logic [15:0]           queue_position [0:2*QUEUE-1];
    logic [2:0]            queue_count    [0:1];
    logic [1:0]            request_issue;
    logic [1:0]            read_valid;
    logic [INDEX_BITS-1:0] read_index    [0:1];
    logic [15:0]           read_position [0:1];
    logic [63:0]           read_word     [0:1];
    logic [10:0]           read_hash     [0:1];
    logic [10:0]           request_hash  [0:1];

    // commit write
    logic        commit_pending;
    logic [INDEX_BITS-1:0] commit_slot;
    logic [15:0] commit_value;
    logic [10:0] commit_hash;
    logic [63:0] commit_word;
    logic        commit_writing;

    // sweep
    logic [1:0]  sweep_state;
    logic [8:0]  sweep_address;
    logic [10:0] sweep_mark;
    logic [10:0] sweep_credit;
    logic        sweep_urgent;
    logic [63:0] sweep_word;
    logic [63:0] sweep_clean;
    logic        sweep_change;
    logic        sweep_read_grant;
    logic        sweep_write_grant;
    logic        sweep_done;
    logic [15:0] null_value;


    assign alloc_ready = (queue_count[0] <= 3'(QUEUE - 2)) && (queue_count[1] <= 3'(QUEUE - 2));

    // note the hash of each allocated search
    for (genvar e = 0; e < SEARCHES; e++) begin : gen_hash
        logic [1:0] load;
        logic       hash_clk;

        for (genvar s = 0; s < 2; s++) begin : gen_slot
            assign load[s] = alloc_valid[s] && alloc_ready && alloc_position[s * 16 + 1 +: INDEX_BITS] == INDEX_BITS'(e);
        end

        clock_gate u_hash_gate (
            .clk      (core_clk),
            .enable   (|load),
            .scan_en  (scan_en),
            .gated_clk(hash_clk)
        );

        always_ff @(posedge hash_clk) begin
            entry_hash[e] <= load[1] ? alloc_hash[21:11] : alloc_hash[10:0];
        end
    end

    // queue allocations with a hash by bank

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            queue_count[0] <= 3'd0;
            queue_count[1] <= 3'd0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                logic [2:0] fill;
                fill = queue_count[b];
                if (request_issue[b]) begin
                    for (int k = 0; k < QUEUE - 1; k++) begin
                        queue_index[b * QUEUE + k]    <= queue_index[b * QUEUE + k + 1];
                        queue_position[b * QUEUE + k] <= queue_position[b * QUEUE + k + 1];
                    end
                    fill = fill - 3'd1;
                end
                for (int s = 0; s < 2; s++) begin
                    if (alloc_valid[s] && alloc_ready && alloc_has_hash[s] && alloc_hash[s * 11] == b[0]) begin
                        queue_index[b * QUEUE + fill[1:0]]    <= alloc_position[s * 16 + 1 +: INDEX_BITS];
                        queue_position[b * QUEUE + fill[1:0]] <= alloc_position[s * 16 +: 16];
                        fill = fill + 3'd1;
                    end
                end
                queue_count[b] <= fill;
            end
        end
    end

    // register the commit
    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            commit_pending <= 1'b0;
        else
            commit_pending <= commit_valid;
    end

    always_ff @(posedge core_clk) begin
        if (commit_valid) begin
            commit_slot  <= commit_index;
            commit_value <= commit_position;
        end
    end

    // The committed search's hash cannot change before its write, so it is taken
    // every cycle from the parse position's entry and used in the next.
    always_ff @(posedge core_clk) begin
        commit_hash <= entry_hash[commit_index];
    end

    assign commit_writing = commit_pending && !clearing;

    always_comb begin
        commit_word = entry_word[commit_slot];

        // Write the bucket through fixed slices, because a written-back netlist of a variable part-select write is misread by Verilator.
        for (int b = 0; b < 4; b++) begin
            if (commit_hash[2:1] == 2'(b)) begin
                commit_word[b * 16 +: 16] = commit_value;
            end
        end
    end

    assign chain_valid    = commit_pending;
    assign chain_position = commit_value;
    assign chain_value    = entry_word[commit_slot][{commit_hash[2:1], 4'd0} +: 16];

    // pace the sweep by positions resolved
    // One word every 32 positions renews all 512 words within 16,384 positions, so no
    // bucket gets older than about 49,000 positions and distances never alias.
    // The sweep works from the parse position of the cycle before, because the
    // live one arrives late. That position is never ahead of the live one, so a
    // bucket is cleared at most one cycle later and every null stays far enough.
    // Age is taken from the position after it, because a position is inserted as
    // soon as the parse position reaches the one before it, so a bucket can hold a
    // position one ahead of the parse position of the cycle before.
    logic [15:0] swept_position;

    always_ff @(posedge core_clk) begin
        if (reset)
            swept_position <= 16'd0;
        else
            swept_position <= resolved;
    end

    assign sweep_credit = swept_position[15:5] - sweep_mark;
    assign sweep_urgent = (sweep_credit >= 11'd4);
    assign null_value   = {~swept_position[15], swept_position[14:0]};

    always_comb begin
        sweep_clean  = sweep_word;
        sweep_change = 1'b0;
        for (int b = 0; b < 4; b++) begin
            if (16'(swept_position + 16'd1 - sweep_word[b * 16 +: 16]) >= 16'h8000) begin
                sweep_clean[b * 16 +: 16] = null_value;
                sweep_change = 1'b1;
            end
        end
    end

    // arbitrate each bank
    assign request_hash[0] = entry_hash[queue_index[0]];
    assign request_hash[1] = entry_hash[queue_index[QUEUE]];

    always_comb begin
        mem_enable       = 2'b00;
        mem_write        = 2'b00;
        mem_address      = 16'd0;
        mem_write_data   = 128'd0;
        request_issue    = 2'b00;
        sweep_read_grant = 1'b0;
        sweep_write_grant = 1'b0;
        for (int b = 0; b < 2; b++) begin
            if (clearing) begin
                mem_enable[b] = 1'b1;
                mem_write[b]  = 1'b1;
                mem_address[b * 8 +: 8] = clear_row;
                mem_write_data[b * 64 +: 64] = {4{16'h8000}};
            end else if (commit_pending && commit_hash[0] == b[0]) begin
                mem_enable[b] = 1'b1;
                mem_write[b]  = 1'b1;
                mem_address[b * 8 +: 8] = commit_hash[10:3];
                mem_write_data[b * 64 +: 64] = commit_word;
            end else if (sweep_urgent && sweep_state == SWEEP_READ && sweep_address[0] == b[0]) begin
                mem_enable[b] = 1'b1;
                mem_address[b * 8 +: 8] = sweep_address[8:1];
                sweep_read_grant = 1'b1;
            end else if (sweep_urgent && sweep_state == SWEEP_HOLD && sweep_change && sweep_address[0] == b[0]) begin
                mem_enable[b] = 1'b1;
                mem_write[b]  = 1'b1;
                mem_address[b * 8 +: 8] = sweep_address[8:1];
                mem_write_data[b * 64 +: 64] = sweep_clean;
                sweep_write_grant = 1'b1;
            end else if (queue_count[b] != 3'd0) begin
                mem_enable[b] = 1'b1;
                mem_address[b * 8 +: 8] = request_hash[b][10:3];
                request_issue[b] = 1'b1;
            end else if (sweep_state == SWEEP_READ && sweep_address[0] == b[0]) begin
                mem_enable[b] = 1'b1;
                mem_address[b * 8 +: 8] = sweep_address[8:1];
                sweep_read_grant = 1'b1;
            end else if (sweep_state == SWEEP_HOLD && sweep_change && sweep_address[0] == b[0]) begin
                mem_enable[b] = 1'b1;
                mem_write[b]  = 1'b1;
                mem_address[b * 8 +: 8] = sweep_address[8:1];
                mem_write_data[b * 64 +: 64] = sweep_clean;
                sweep_write_grant = 1'b1;
            end
        end
    end

    // clear all buckets after a start and after a core reset
    // The clear after reset keeps the port not ready, and a start during it begins
    // the clear again from row 0.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            clearing  <= 1'b1;
            clear_row <= 8'd0;
        end else if (parse_start) begin
            clearing  <= 1'b1;
            clear_row <= 8'd0;
        end else if (clearing) begin
            clear_row <= clear_row + 8'd1;
            if (clear_row == 8'd255)
                clearing <= 1'b0;
        end
    end

    // capture search reads, taking a write of the same cycle
    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            read_valid <= 2'b00;
        else
            read_valid <= request_issue;
    end

    always_ff @(posedge core_clk) begin
        for (int b = 0; b < 2; b++) begin
            if (request_issue[b]) begin
                read_index[b]    <= queue_index[b * QUEUE];
                read_position[b] <= queue_position[b * QUEUE];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            read_hash[b] = entry_hash[read_index[b]];
            read_word[b] = mem_read_data[b * 64 +: 64];
            if (commit_writing && commit_hash[0] == b[0] && commit_hash[10:3] == read_hash[b][10:3])
                read_word[b] = commit_word;
            else if (sweep_write_grant && sweep_address == {read_hash[b][10:3], b[0]})
                read_word[b] = sweep_clean;
            capture_valid[b]                        = read_valid[b];
            capture_index[b * INDEX_BITS +: INDEX_BITS] = read_index[b];
            capture_position[b * 16 +: 16]          = read_position[b];
            capture_start[b * 16 +: 16]             = read_word[b][{read_hash[b][2:1], 4'd0} +: 16];
        end
    end

    // keep every search word current
    // A commit writes back the word that its search read, so every write is copied
    // into the held words of the same address instead of reading the bucket again.
    // Held words of one address stay equal, so a commit changes only its own bucket
    // in each of them and the word of the committed search is needed only for the macro.
    for (genvar e = 0; e < SEARCHES; e++) begin : gen_word
        logic [1:0] read_hit;
        logic       commit_hit;
        logic       sweep_hit;

        assign read_hit[0] = read_valid[0] && read_index[0] == INDEX_BITS'(e);
        assign read_hit[1] = read_valid[1] && read_index[1] == INDEX_BITS'(e);
        assign commit_hit  = commit_writing && {entry_hash[e][10:3], entry_hash[e][0]} == {commit_hash[10:3], commit_hash[0]};
        assign sweep_hit   = sweep_write_grant && {entry_hash[e][10:3], entry_hash[e][0]} == sweep_address;

        assign entry_word[e] = {entry_bucket[e * 4 + 3], entry_bucket[e * 4 + 2], entry_bucket[e * 4 + 1], entry_bucket[e * 4]};

        for (genvar k = 0; k < 4; k++) begin : gen_bucket
            logic bucket_clk;

            clock_gate u_bucket_gate (
                .clk      (core_clk),
                .enable   ((|read_hit) || sweep_hit || (commit_hit && commit_hash[2:1] == 2'(k))),
                .scan_en  (scan_en),
                .gated_clk(bucket_clk)
            );

            always_ff @(posedge bucket_clk) begin
                if (read_hit[0])
                    entry_bucket[e * 4 + k] <= read_word[0][k * 16 +: 16];
                else if (read_hit[1])
                    entry_bucket[e * 4 + k] <= read_word[1][k * 16 +: 16];
                else if (commit_hit)
                    entry_bucket[e * 4 + k] <= commit_value;
                else
                    entry_bucket[e * 4 + k] <= sweep_clean[k * 16 +: 16];
            end
        end
    end

    // sweep stale buckets
    assign sweep_done = (sweep_state == SWEEP_HOLD) && (sweep_write_grant || !sweep_change);

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            sweep_state   <= SWEEP_IDLE;
            sweep_address <= 9'd0;
            sweep_mark    <= 11'd0;
        end else begin
            case (sweep_state)
                SWEEP_IDLE: begin
                    if (sweep_credit != 11'd0 && !clearing)
                        sweep_state <= SWEEP_READ;
                end
                SWEEP_READ: begin
                    if (sweep_read_grant)
                        sweep_state <= SWEEP_WAIT;
                end
                SWEEP_WAIT: begin
                    sweep_state <= SWEEP_HOLD;
                end
                default: begin
                    if (sweep_done) begin
                        sweep_state   <= SWEEP_IDLE;
                        sweep_address <= sweep_address + 9'd1;
                        sweep_mark    <= sweep_mark + 11'd1;
                    end
                end
            endcase
        end
    end

    // take commits to the swept word from the commit itself
    // The bank's address mux also carries the search reads, which start late, so
    // the match is made on the commit's own hash. No clear write can meet a sweep.
    logic commit_on_sweep;

    assign commit_on_sweep = commit_writing && {commit_hash[10:3], commit_hash[0]} == sweep_address;

    always_ff @(posedge core_clk) begin
        if (sweep_state == SWEEP_WAIT) begin
            if (commit_on_sweep)
                sweep_word <= commit_word;
            else
                sweep_word <= mem_read_data[sweep_address[0] * 64 +: 64];
        end else if (sweep_state == SWEEP_HOLD) begin
            if (commit_on_sweep)
                sweep_word <= commit_word;
            else if (sweep_write_grant)
                sweep_word <= sweep_clean;
        end
    end

endmodule
