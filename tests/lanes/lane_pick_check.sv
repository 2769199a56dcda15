// Aalst-ENC lane check: window word pick of each context

module lane_pick_check #(
    parameter int WALKS = 3,
    parameter int OPS = 4
) (
    input logic                core_clk,
    input logic                reset,
    input logic                parse_start,
    input logic [WALKS-1:0]    busy,
    input logic [2:0]          epoch         [0:WALKS-1],
    input logic [OPS-1:0]      op_valid      [0:WALKS-1],
    input logic [OPS-1:0]      op_finished   [0:WALKS-1],
    input logic [OPS-1:0]      op_live       [0:WALKS-1],
    input logic [1:0]          op_inflight   [0:WALKS*OPS-1],
    input logic [2:0]          op_issue_word [0:WALKS*OPS-1],
    input logic [1:0]          op_last       [0:WALKS*OPS-1],
    input logic [2:0]          op_epoch      [0:WALKS*OPS-1],
    input logic [13:0]         op_first_word [0:WALKS*OPS-1],
    input logic [WALKS-1:0]    request_valid,
    input logic [1:0]          request_slot  [0:WALKS-1],
    input logic [WALKS-1:0]    window_request,
    input logic [WALKS*14-1:0] window_word
);

    // view of the cycle before
    logic             started;
    logic             cleared;
    logic [WALKS-1:0] was_busy;
    logic [2:0]       was_epoch [0:WALKS-1];
    logic [OPS-1:0]   was_valid [0:WALKS-1];
    logic [OPS-1:0]   was_live  [0:WALKS-1];

    int unsigned checked;
    int unsigned first_words;
    int unsigned pushed;
    int unsigned pushed_ahead;
    int unsigned further;
    int unsigned beside;
    int unsigned past_two;
    int unsigned misses;

    initial begin
        started      = 1'b0;
        checked      = 0;
        first_words  = 0;
        pushed       = 0;
        pushed_ahead = 0;
        further      = 0;
        beside       = 0;
        past_two     = 0;
        misses       = 0;
    end

    task automatic miss(input int c, input string what);
        misses++;
        if (misses <= 5)
            $display("LANE PICK CHECK FAIL %m: context %0d %s", c, what);
    endtask

    always @(posedge core_clk) begin
        if (started) begin
            for (int c = 0; c < WALKS; c++) begin
                logic       any_next;
                logic       any_ahead;
                logic       want;
                logic [1:0] next_slot;
                logic [1:0] ahead_slot;
                logic [1:0] slot;
                int         waiting;
                int         in_flight;
                int         new_op;
                any_next   = 1'b0;
                any_ahead  = 1'b0;
                next_slot  = 2'd0;
                ahead_slot = 2'd0;
                waiting    = 0;
                in_flight  = 0;
                new_op     = -1;

                // sort the waiting ops by words in flight, the lowest slot first
                for (int o = OPS - 1; o >= 0; o--) begin
                    int k;
                    k = c * OPS + o;
                    in_flight += int'(op_inflight[k]);
                    if (!was_valid[c][o] && op_valid[c][o]) begin
                        new_op = o;
                    end else if (was_valid[c][o] && was_busy[c] && was_live[c][o] && !op_finished[c][o]
                                 && op_epoch[k] == was_epoch[c] && {1'b0, op_issue_word[k]} <= {2'b00, op_last[k]}) begin
                        if (op_inflight[k] == 2'd0) begin
                            any_next  = 1'b1;
                            next_slot = 2'(o);
                        end else if (op_inflight[k] != 2'd3) begin
                            any_ahead  = 1'b1;
                            ahead_slot = 2'(o);
                            waiting++;
                        end
                    end
                end

                // rank a pushed op as one with no word in flight
                if (new_op >= 0 && !(any_next && int'(next_slot) < new_op)) begin
                    want = 1'b1;
                    slot = 2'(new_op);
                end else if (any_next) begin
                    want = 1'b1;
                    slot = next_slot;
                end else begin
                    want = any_ahead && new_op < 0;
                    slot = ahead_slot;
                end
                if (cleared)
                    want = 1'b0;

                // tally the kind of pick
                if (!cleared && want) begin
                    checked++;
                    if (new_op >= 0 && int'(slot) == new_op) begin
                        pushed++;
                        if (any_ahead && !any_next)
                            pushed_ahead++;
                    end else if (any_next) begin
                        first_words++;
                    end else begin
                        further++;
                        if (waiting > 1)
                            beside++;
                        if (op_inflight[c * OPS + slot] == 2'd2)
                            past_two++;
                    end
                end

                // compare with the request register and the port
                // A word returns two cycles after its grant, so no more than two can be in flight here.
                if (!cleared && in_flight > 2)
                    miss(c, $sformatf("has %0d words in flight at the pick", in_flight));
                else if (request_valid[c] != want)
                    miss(c, $sformatf("requests %0d where the pick gives %0d (slot %0d)", request_valid[c], want, slot));
                else if (want && request_slot[c] != slot)
                    miss(c, $sformatf("requests slot %0d where the pick gives slot %0d", request_slot[c], slot));
                else if (window_request[c] != (want && op_valid[c][slot] && !op_finished[c][slot]))
                    miss(c, $sformatf("window request %0d for slot %0d", window_request[c], slot));
                else if (window_request[c]
                         && window_word[c * 14 +: 14] != op_first_word[c * OPS + slot] + 14'(op_issue_word[c * OPS + slot]))
                    miss(c, $sformatf("requests word %0d for slot %0d, whose next word is %0d", window_word[c * 14 +: 14], slot,
                                      op_first_word[c * OPS + slot] + 14'(op_issue_word[c * OPS + slot])));
            end
        end

        // keep this cycle's view for the next
        if (reset)
            started <= 1'b1;
        cleared  <= reset || parse_start;
        was_busy <= busy;
        for (int c = 0; c < WALKS; c++) begin
            was_epoch[c] <= epoch[c];
            was_valid[c] <= op_valid[c];
            was_live[c]  <= op_live[c];
        end
    end

    final $display("LANE PICK CHECK %m: %0d picks checked, %0d first words, %0d pushed (%0d ahead of words in flight), %0d further words (%0d beside another op in flight, %0d past two in flight), %0d misses",
                   checked, first_words, pushed, pushed_ahead, further, beside, past_two, misses);

endmodule

bind match_lane lane_pick_check #(.WALKS(WALKS), .OPS(OPS)) u_lane_pick_check (
    .core_clk      (core_clk),
    .reset         (reset),
    .parse_start   (parse_start),
    .busy          (busy),
    .epoch         (epoch),
    .op_valid      (op_valid),
    .op_finished   (op_finished),
    .op_live       (op_live),
    .op_inflight   (op_inflight),
    .op_issue_word (op_issue_word),
    .op_last       (op_last),
    .op_epoch      (op_epoch),
    .op_first_word (op_first_word),
    .request_valid (request_valid),
    .request_slot  (request_slot),
    .window_request(window_request),
    .window_word   (window_word)
);
