// Chain and window bank crossbar

module bank_xbar #(
    parameter int LANES   = 4,
    parameter int WINDOWS = 2 * LANES
) (
    input  logic                  core_clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic                  chain_write_valid,
    input  logic [13:0]           chain_write_word,
    input  logic [63:0]           chain_write_data,
    input  logic [LANES-1:0]      chain_urgent,
    input  logic [LANES-1:0]      chain_request,
    input  logic [LANES*14-1:0]   chain_word,
    input  logic [LANES*3-1:0]    chain_bank,
    output logic [LANES-1:0]      chain_grant,
    output logic [LANES*64-1:0]   chain_read_data,

    input  logic                  window_write_valid,
    input  logic [13:0]           window_write_word,
    input  logic [63:0]           window_write_data,
    input  logic [1:0]            select_request,
    input  logic [27:0]           select_word,
    output logic [1:0]            select_grant,
    output logic [127:0]          select_read_data,
    input  logic [WINDOWS-1:0]    window_urgent,
    input  logic [WINDOWS-1:0]    window_request,
    input  logic [WINDOWS*14-1:0] window_word,
    input  logic [WINDOWS*3-1:0]  window_bank,
    output logic [WINDOWS-1:0]    window_grant,
    output logic [WINDOWS*64-1:0] window_read_data,

    output logic [7:0]            chain_mem_enable,
    output logic [7:0]            chain_mem_write,
    output logic [63:0]           chain_mem_address,
    output logic [511:0]          chain_mem_write_data,
    input  logic [511:0]          chain_mem_read_data,
    output logic [7:0]            window_mem_enable,
    output logic [7:0]            window_mem_write,
    output logic [63:0]           window_mem_address,
    output logic [511:0]          window_mem_write_data,
    input  logic [511:0]          window_mem_read_data
);

    function automatic logic [2:0] bank_of(input logic [13:0] word);
        bank_of = word[2:0] ^ word[5:3] ^ word[8:6] ^ {1'b0, word[10:9]};
    endfunction

    // rotate the first requester of each group, one-hot
    // A lane or context whose walk the parse waits for is made first instead. The
    // urgent marks are flops in the lanes, so only the registered pointer changes
    // and the arbitration itself is the same.
    logic [LANES-1:0]   chain_first;
    logic [WINDOWS-1:0] window_first;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            chain_first  <= LANES'(1);
            window_first <= WINDOWS'(1);
        end else begin
            if (chain_urgent != '0)
                chain_first <= chain_urgent & (~chain_urgent + LANES'(1));
            else
                chain_first <= {chain_first[LANES-2:0], chain_first[LANES-1]};
            if (window_urgent != '0)
                window_first <= window_urgent & (~window_urgent + WINDOWS'(1));
            else
                window_first <= {window_first[WINDOWS-2:0], window_first[WINDOWS-1]};
        end
    end

    // decode requests
    // Lanes send their banks ready folded, the window bank from a flop.
    logic [2:0] chain_write_bank;
    logic [2:0] window_write_bank;
    logic [2:0] select_bank [0:1];

    assign chain_write_bank  = bank_of(chain_write_word);
    assign window_write_bank = bank_of(window_write_word);
    assign select_bank[0]    = bank_of(select_word[13:0]);
    assign select_bank[1]    = bank_of(select_word[27:14]);

    // grant chain banks: commit write first, then one lane word, merged
    always_comb begin
        chain_mem_enable     = 8'd0;
        chain_mem_write      = 8'd0;
        chain_mem_address    = 64'd0;
        chain_mem_write_data = 512'd0;
        chain_grant          = '0;
        for (int b = 0; b < 8; b++) begin
            logic [LANES-1:0] want;
            logic [LANES-1:0] upper;
            logic [LANES-1:0] winner;
            logic [7:0]       row;
            for (int l = 0; l < LANES; l++)
                want[l] = chain_request[l] && chain_bank[l * 3 +: 3] == 3'(b);
            upper  = want & ~(chain_first - LANES'(1));
            winner = (upper != '0) ? (upper & (~upper + LANES'(1))) : (want & (~want + LANES'(1)));
            row    = 8'd0;
            for (int l = 0; l < LANES; l++)
                row = row | ({8{winner[l]}} & chain_word[l * 14 + 3 +: 8]);
            if (chain_write_valid && chain_write_bank == 3'(b)) begin
                chain_mem_enable[b] = 1'b1;
                chain_mem_write[b]  = 1'b1;
                chain_mem_address[b * 8 +: 8] = chain_write_word[10:3];
                chain_mem_write_data[b * 64 +: 64] = chain_write_data;
            end else if (want != '0) begin
                chain_mem_enable[b] = 1'b1;
                chain_mem_address[b * 8 +: 8] = row;
                for (int l = 0; l < LANES; l++) begin
                    if (want[l] && chain_word[l * 14 + 3 +: 8] == row)
                        chain_grant[l] = 1'b1;
                end
            end
        end
    end

    // compare every pair of window rows ahead of the arbitration
    logic [WINDOWS-1:0] shared_row [0:WINDOWS-1];

    always_comb begin
        for (int l = 0; l < WINDOWS; l++) begin
            shared_row[l][l] = 1'b1;
            for (int k = 0; k < l; k++) begin
                shared_row[l][k] = (window_word[l * 14 + 3 +: 8] == window_word[k * 14 + 3 +: 8]);
                shared_row[k][l] = shared_row[l][k];
            end
        end
    end

    // grant window banks: ingress write, then the selector, then lanes
    // The selector's request comes late, so the lane arbitration, the rows and the
    // row compares are all made without it, and it only picks among them last.
    logic [WINDOWS-1:0] window_want   [0:7];
    logic [WINDOWS-1:0] window_winner [0:7];
    logic [7:0]         lane_row      [0:7];
    logic [7:0]         window_writing;
    logic [1:0]         select_hit    [0:7];
    logic [WINDOWS-1:0] lane_grant;
    logic [WINDOWS-1:0] select_same   [0:1];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            logic [WINDOWS-1:0] upper;
            for (int l = 0; l < WINDOWS; l++)
                window_want[b][l] = window_request[l] && window_bank[l * 3 +: 3] == 3'(b);
            upper = window_want[b] & ~(window_first - WINDOWS'(1));
            window_winner[b] = (upper != '0) ? (upper & (~upper + WINDOWS'(1)))
                                             : (window_want[b] & (~window_want[b] + WINDOWS'(1)));
            lane_row[b] = 8'd0;
            for (int l = 0; l < WINDOWS; l++)
                lane_row[b] = lane_row[b] | ({8{window_winner[b][l]}} & window_word[l * 14 + 3 +: 8]);
            window_writing[b] = window_write_valid && window_write_bank == 3'(b);
            for (int k = 0; k < 2; k++)
                select_hit[b][k] = !window_writing[b] && select_request[k] && select_bank[k] == 3'(b);
        end

        for (int l = 0; l < WINDOWS; l++) begin
            lane_grant[l]     = window_request[l] && !window_writing[window_bank[l * 3 +: 3]]
                                && |(window_winner[window_bank[l * 3 +: 3]] & shared_row[l]);
            select_same[0][l] = window_request[l] && window_word[l * 14 + 3 +: 8] == select_word[10:3];
            select_same[1][l] = window_request[l] && window_word[l * 14 + 3 +: 8] == select_word[24:17];
        end
    end

    always_comb begin
        window_mem_enable     = 8'd0;
        window_mem_write      = 8'd0;
        window_mem_address    = 64'd0;
        window_mem_write_data = 512'd0;
        select_grant          = 2'b00;
        for (int b = 0; b < 8; b++) begin
            window_mem_write[b] = window_writing[b];
            window_mem_write_data[b * 64 +: 64] = window_write_data;
            window_mem_enable[b] = window_writing[b] || select_hit[b] != 2'b00 || window_want[b] != '0;
            if (select_hit[b][0])
                window_mem_address[b * 8 +: 8] = select_word[10:3];
            else if (select_hit[b][1])
                window_mem_address[b * 8 +: 8] = select_word[24:17];
            else if (window_writing[b])
                window_mem_address[b * 8 +: 8] = window_write_word[10:3];
            else
                window_mem_address[b * 8 +: 8] = lane_row[b];
            if (select_hit[b][0])
                select_grant[0] = 1'b1;
            else if (select_hit[b][1])
                select_grant[1] = 1'b1;
        end

        for (int l = 0; l < WINDOWS; l++) begin
            logic [1:0] hit;
            hit = select_hit[window_bank[l * 3 +: 3]];
            if (hit[0])
                window_grant[l] = select_same[0][l];
            else if (hit[1])
                window_grant[l] = select_same[1][l];
            else
                window_grant[l] = lane_grant[l];
        end
    end

    // return chain data in the next cycle
    logic [2:0] chain_return  [0:LANES-1];
    logic [2:0] window_return [0:WINDOWS-1];
    logic [2:0] select_return [0:1];
    logic [2:0] window_source [0:WINDOWS-1];
    logic [2:0] select_source [0:1];

    always_ff @(posedge core_clk) begin
        for (int l = 0; l < LANES; l++)
            chain_return[l] <= chain_bank[l * 3 +: 3];
        for (int l = 0; l < WINDOWS; l++) begin
            window_return[l] <= window_bank[l * 3 +: 3];
            window_source[l] <= window_return[l];
        end
        for (int k = 0; k < 2; k++) begin
            select_return[k] <= select_bank[k];
            select_source[k] <= select_return[k];
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++)
            chain_read_data[l * 64 +: 64] = chain_mem_read_data[chain_return[l] * 64 +: 64];
    end

    // register window data at the macro outputs, one cycle before use
    // The window macros' clock-to-output leaves no room for the bank select, so
    // each bank's word is registered first and selected in the compare cycle.
    logic [7:0]  window_reading;
    logic [63:0] window_held [0:7];

    always_ff @(posedge core_clk) begin
        if (reset)
            window_reading <= 8'd0;
        else
            window_reading <= window_mem_enable & ~window_mem_write;
    end

    for (genvar b = 0; b < 8; b++) begin : gen_window_bank
        logic held_clk;

        clock_gate u_held_gate (
            .clk      (core_clk),
            .enable   (window_reading[b]),
            .scan_en  (scan_en),
            .gated_clk(held_clk)
        );

        always_ff @(posedge held_clk) begin
            window_held[b] <= window_mem_read_data[b * 64 +: 64];
        end
    end

    always_comb begin
        for (int l = 0; l < WINDOWS; l++)
            window_read_data[l * 64 +: 64] = window_held[window_source[l]];
        select_read_data[63:0]   = window_held[select_source[0]];
        select_read_data[127:64] = window_held[select_source[1]];
    end

endmodule
