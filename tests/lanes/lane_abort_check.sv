// Aalst-ENC lane check: a passed search frees its walk context
//
// The specification (section Match lanes) states that a context whose search
// position the parse has passed is freed in the next cycle, whatever its walk
// still holds. This checker is bound into every match lane and watches only the
// lane's ports: it keeps each context's searched position from its dispatch,
// and when a busy context's position lies before the parse position's even
// part without a new dispatch, the context must read free in the next cycle.
// A context that keeps its walk there costs the lanes a context and the first
// pass cycles, without any change of the tokens, so no other run sees it.

module lane_abort_check #(
    parameter int WALKS = 2
) (
    input logic                   core_clk,
    input logic                   reset,
    input logic                   parse_start,
    input logic [15:0]            resolved,
    input logic [WALKS-1:0]       dispatch_valid,
    input logic [WALKS*16-1:0]    dispatch_position,
    input logic [WALKS-1:0]       busy
);

    logic [15:0]      position [0:WALKS-1];
    logic [WALKS-1:0] passed;
    int unsigned      freed;
    int unsigned      held;

    initial begin
        passed = '0;
        freed  = 0;
        held   = 0;
    end

    always_ff @(posedge core_clk) begin
        for (int c = 0; c < WALKS; c++) begin
            if (passed[c]) begin
                if (busy[c]) begin
                    held <= held + 1;
                    if (held < 5)
                        $display("LANE ABORT CHECK FAIL %m: context %0d keeps the search at %0d, which the parse passed",
                                 c, position[c]);
                end else begin
                    freed <= freed + 1;
                end
            end
            if (dispatch_valid[c])
                position[c] <= dispatch_position[c * 16 +: 16];
            passed[c] <= !reset && !parse_start && busy[c] && !dispatch_valid[c]
                         && 16'(position[c] - {resolved[15:1], 1'b0}) >= 16'h8000;
        end
    end

    final $display("LANE ABORT CHECK %m: %0d passed searches freed, %0d cycles held", freed, held);

endmodule

bind match_lane lane_abort_check #(.WALKS(WALKS)) u_lane_abort_check (
    .core_clk          (core_clk),
    .reset             (reset),
    .parse_start       (parse_start),
    .resolved          (resolved),
    .dispatch_valid    (dispatch_valid),
    .dispatch_position (dispatch_position),
    .busy              (busy)
);
