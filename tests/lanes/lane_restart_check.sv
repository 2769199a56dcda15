// Aalst-ENC lane check: an insert reaches only later searches

module lane_restart_check #(
    parameter int WALKS = 3
) (
    input logic                core_clk,
    input logic                reset,
    input logic                parse_start,
    input logic [15:0]         resolved,
    input logic                restart_valid,
    input logic [10:0]         restart_hash,
    input logic [15:0]         restart_position,
    input logic [WALKS-1:0]    dispatch_valid,
    input logic [WALKS*16-1:0] dispatch_position,
    input logic [WALKS*11-1:0] dispatch_hash,
    input logic [WALKS-1:0]    busy,
    input logic [15:0]         position [0:WALKS-1],
    input logic [10:0]         hash     [0:WALKS-1],
    input logic [WALKS-1:0]    restart_hit,
    input logic [WALKS-1:0]    dispatch_restart
);

    // tell whether a search lies above an insert, by plain subtraction
    function automatic logic above(input logic [15:0] search, input logic [15:0] insert);
        logic [15:0] difference;
        difference = search - insert;
        above = difference != 16'd0 && !difference[15];
    endfunction

    // tell the same order from the borrow of bit 14 alone, every equal term of the tree at 0
    // A stuck equal step can only lose borrows, so wherever one changes the order this does too.
    function automatic logic above_unpropagated(input logic [15:0] search, input logic [15:0] insert);
        logic borrow;
        borrow = !search[14] && insert[14];
        above_unpropagated = search != insert && !(search[15] ^ insert[15] ^ borrow);
    endfunction

    int unsigned taken;
    int unsigned refused;
    int unsigned dispatched;
    int unsigned refused_kept;
    int unsigned refused_later;
    int unsigned differing;
    int unsigned reaching;
    int unsigned misses;

    initial begin
        taken          = 0;
        refused        = 0;
        dispatched     = 0;
        refused_kept   = 0;
        refused_later  = 0;
        differing      = 0;
        reaching       = 0;
        misses         = 0;
    end

    task automatic miss(input int c, input string what);
        misses++;
        if (misses <= 5)
            $display("LANE RESTART CHECK FAIL %m: context %0d %s", c, what);
    endtask

    always @(posedge core_clk) begin
        if (!reset && !parse_start) begin
            logic [15:0] resolved_even;
            resolved_even = {resolved[15:1], 1'b0};
            for (int c = 0; c < WALKS; c++) begin
                logic [15:0] search;
                logic        aborting;
                logic        staying;
                logic        walk_meets;
                logic        dispatch_meets;
                logic        walk_takes;
                logic        dispatch_takes;
                search         = dispatch_position[c * 16 +: 16];
                aborting       = busy[c] && 16'(position[c] - resolved_even) >= 16'h8000;
                staying        = !aborting && !dispatch_valid[c];
                walk_meets     = restart_valid && busy[c] && hash[c] == restart_hash;
                dispatch_meets = restart_valid && dispatch_valid[c] && dispatch_hash[c * 11 +: 11] == restart_hash;
                walk_takes     = walk_meets && above(position[c], restart_position);
                dispatch_takes = dispatch_meets && above(search, restart_position);

                // judge a running walk
                if (restart_hit[c] != walk_takes)
                    miss(c, $sformatf("at %0d %s the insert of %0d", position[c], restart_hit[c] ? "takes" : "misses",
                                      restart_position));
                if (walk_takes)
                    taken++;
                if (walk_meets && !walk_takes) begin
                    refused++;
                    if (staying) begin
                        refused_kept++;
                        if (position[c] != restart_position)
                            refused_later++;
                    end
                end
                if (walk_meets && above_unpropagated(position[c], restart_position) != walk_takes) begin
                    differing++;
                    if (staying)
                        reaching++;
                end

                // judge a search dispatched in the cycle
                if (dispatch_valid[c] && dispatch_restart[c] != dispatch_takes)
                    miss(c, $sformatf("dispatched at %0d %s the insert of %0d", search,
                                      dispatch_restart[c] ? "takes" : "misses", restart_position));
                if (dispatch_meets) begin
                    dispatched++;
                    if (above_unpropagated(search, restart_position) != dispatch_takes) begin
                        differing++;
                        reaching++;
                    end
                end
            end
        end
    end

    final $display("LANE RESTART CHECK %m: %0d inserts taken and %0d refused by walks (%0d by a walk that stays, %0d of them after its own position), %0d met at dispatch, %0d orders that the borrow of bit 14 alone would change (%0d on a walk that stays or a dispatch), %0d misses",
                   taken, refused, refused_kept, refused_later, dispatched, differing, reaching, misses);

endmodule

bind match_lane lane_restart_check #(.WALKS(WALKS)) u_lane_restart_check (
    .core_clk         (core_clk),
    .reset            (reset),
    .parse_start      (parse_start),
    .resolved         (resolved),
    .restart_valid    (restart_valid),
    .restart_hash     (restart_hash),
    .restart_position (restart_position),
    .dispatch_valid   (dispatch_valid),
    .dispatch_position(dispatch_position),
    .dispatch_hash    (dispatch_hash),
    .busy             (busy),
    .position         (position),
    .hash             (hash),
    .restart_hit      (restart_hit),
    .dispatch_restart (dispatch_restart)
);
