// Head table with search words and sweep

module head_table #(
    parameter int SEARCHES = 16,
    parameter int INDEX_BITS = $clog2(SEARCHES)
) (
    input  logic          core_clk,
    input  logic          reset,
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
    input  logic [10:0]   commit_hash,
    input  logic [15:0]   commit_position,
    output logic          commit_space,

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


    // clear
    logic [7:0]  clear_row;

    // search reads, queued by bank
    localparam int QUEUE = 4;

    logic [INDEX_BITS-1:0] queue_index    [0:1][0:QUEUE-1];
    logic [15:0]           queue_position [0:1][0:QUEUE-1];
    logic [10:0]           queue_hash     [0:1][0:QUEUE-1];
    logic [1:0]            request_pending;
    logic [15:0]           request_newest [0:1];
    logic [1:0]            read_pending;
    logic [15:0]           read_newest   [0:1];
    logic [3:0]            queue_count    [0:1];
    logic [1:0]            request_issue;
    logic [1:0]            read_valid;
    logic [INDEX_BITS-1:0] read_index    [0:1];
    logic [15:0]           read_position [0:1];
    logic [10:0]           read_hash     [0:1];
    logic [10:0]           request_hash  [0:1];

    // inserts, each a read and a write of its word
    localparam int INSERTS = 4;

    logic [10:0] insert_hash     [0:INSERTS-1];
    logic [15:0] insert_position [0:INSERTS-1];
    logic [2:0]  insert_count;
    logic        insert_writing;
    logic [10:0] write_hash;
    logic [15:0] write_position;
    logic        insert_read;
    logic [63:0] insert_word;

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


    assign alloc_ready = (queue_count[0] <= 4'(QUEUE - 2)) && (queue_count[1] <= 4'(QUEUE - 2));

    // queue allocations with a hash by bank
    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            queue_count[0] <= 4'd0;
            queue_count[1] <= 4'd0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                logic [3:0] fill;
                fill = queue_count[b];
                if (request_issue[b]) begin
                    for (int k = 0; k < QUEUE - 1; k++) begin
                        queue_index[b][k]    <= queue_index[b][k + 1];
                        queue_position[b][k] <= queue_position[b][k + 1];
                        queue_hash[b][k]     <= queue_hash[b][k + 1];
                    end
                    fill = fill - 4'd1;
                end
                for (int s = 0; s < 2; s++) begin
                    if (alloc_valid[s] && alloc_ready && alloc_has_hash[s] && alloc_hash[s * 11] == b[0]) begin
                        queue_index[b][fill[2:0]]    <= alloc_position[s * 16 + 1 +: INDEX_BITS];
                        queue_position[b][fill[2:0]] <= alloc_position[s * 16 +: 16];
                        queue_hash[b][fill[2:0]]     <= alloc_hash[s * 11 +: 11];
                        fill = fill + 4'd1;
                    end
                end
                queue_count[b] <= fill;
            end
        end
    end

    // queue the inserts
    // An insert reads its word and writes it back in the next cycle. A search that reads
    // its bucket while an insert of its hash is still queued takes the newest such insert.
    assign commit_space = (insert_count != 3'(INSERTS));

    always_ff @(posedge core_clk) begin
        if (reset || parse_start) begin
            insert_count   <= 3'd0;
            insert_writing <= 1'b0;
        end else begin
            logic [2:0] fill;
            fill = insert_count;
            insert_writing <= insert_read;
            if (insert_read) begin
                for (int k = 0; k < INSERTS - 1; k++) begin
                    insert_hash[k]     <= insert_hash[k + 1];
                    insert_position[k] <= insert_position[k + 1];
                end
                fill = fill - 3'd1;
            end
            if (commit_valid) begin
                insert_hash[fill[1:0]]     <= commit_hash;
                insert_position[fill[1:0]] <= commit_position;
                fill = fill + 3'd1;
            end
            insert_count <= fill;
        end
    end

    always_ff @(posedge core_clk) begin
        if (insert_read) begin
            write_hash     <= insert_hash[0];
            write_position <= insert_position[0];
        end
    end

    // read the next insert while the last one writes, unless both use one bank
    assign insert_read = (insert_count != 3'd0) && !clearing
                         && !(insert_writing && write_hash[0] == insert_hash[0][0]);

    always_comb begin
        insert_word = mem_read_data[write_hash[0] * 64 +: 64];
        insert_word[{write_hash[2:1], 4'd0} +: 16] = write_position;
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            request_hash[b]    = queue_hash[b][0];
            request_pending[b] = insert_writing && write_hash == request_hash[b];
            request_newest[b]  = write_position;
            for (int k = 0; k < INSERTS; k++) begin
                if (3'(k) < insert_count && insert_hash[k] == request_hash[b]) begin
                    request_pending[b] = 1'b1;
                    request_newest[b]  = insert_position[k];
                end
            end
        end
    end

    // pace the sweep by positions resolved
    // One word every 32 positions renews all 512 words within 16,384 positions, so no
    // bucket gets older than about 49,000 positions and distances never alias.
    assign sweep_credit = resolved[15:5] - sweep_mark;
    assign sweep_urgent = (sweep_credit >= 11'd4);
    assign null_value   = {~resolved[15], resolved[14:0]};

    always_comb begin
        sweep_clean  = sweep_word;
        sweep_change = 1'b0;
        for (int b = 0; b < 4; b++) begin
            if (16'(resolved - sweep_word[b * 16 +: 16]) >= 16'h8000) begin
                sweep_clean[b * 16 +: 16] = null_value;
                sweep_change = 1'b1;
            end
        end
    end

    // arbitrate each bank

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
            end else if (insert_writing && write_hash[0] == b[0]) begin
                mem_enable[b] = 1'b1;
                mem_write[b]  = 1'b1;
                mem_address[b * 8 +: 8] = write_hash[10:3];
                mem_write_data[b * 64 +: 64] = insert_word;
            end else if (insert_read && insert_hash[0][0] == b[0]) begin
                mem_enable[b] = 1'b1;
                mem_address[b * 8 +: 8] = insert_hash[0][10:3];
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
            end else if (queue_count[b] != 4'd0) begin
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

    // clear all buckets after a start
    always_ff @(posedge core_clk) begin
        if (reset) begin
            clearing  <= 1'b0;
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

    // capture search reads
    always_ff @(posedge core_clk) begin
        if (reset || parse_start)
            read_valid <= 2'b00;
        else
            read_valid <= request_issue;
    end

    always_ff @(posedge core_clk) begin
        for (int b = 0; b < 2; b++) begin
            if (request_issue[b]) begin
                read_index[b]    <= queue_index[b][0];
                read_position[b] <= queue_position[b][0];
                read_hash[b]     <= queue_hash[b][0];
                read_pending[b]  <= request_pending[b];
                read_newest[b]   <= request_newest[b];
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            capture_valid[b]                            = read_valid[b];
            capture_index[b * INDEX_BITS +: INDEX_BITS] = read_index[b];
            capture_position[b * 16 +: 16]              = read_position[b];
            capture_start[b * 16 +: 16]                 = read_pending[b] ? read_newest[b]
                                                          : mem_read_data[b * 64 + 16 * int'(read_hash[b][2:1]) +: 16];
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

    always_ff @(posedge core_clk) begin
        if (sweep_state == SWEEP_WAIT) begin
            if (mem_write[sweep_address[0]] && mem_address[sweep_address[0] * 8 +: 8] == sweep_address[8:1])
                sweep_word <= mem_write_data[sweep_address[0] * 64 +: 64];
            else
                sweep_word <= mem_read_data[sweep_address[0] * 64 +: 64];
        end else if (sweep_state == SWEEP_HOLD && mem_write[sweep_address[0]]
                     && mem_address[sweep_address[0] * 8 +: 8] == sweep_address[8:1]) begin
            sweep_word <= mem_write_data[sweep_address[0] * 64 +: 64];
        end
    end

endmodule
