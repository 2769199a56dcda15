// Ring pipeline, west to east

module ring_pipe (
    input  logic         fab_clk,
    input  logic         fab_rst_n,
    input  logic [575:0] ring_w_data,
    input  logic         ring_w_valid,
    output logic [575:0] ring_e_data,
    output logic         ring_e_valid
);

    logic [576:0] stage_west;
    logic [576:0] stage_east;

    // Clear the east stage in reset, so that the port reads 0, and let the
    // west stage's data bits run without reset. The west data reach the
    // port only through the east stage, one cycle after it leaves reset.
    always_ff @(posedge fab_clk) begin
        stage_west[575:0] <= ring_w_data;
        if (!fab_rst_n) begin
            stage_west[576] <= 1'b0;
            stage_east <= '0;
        end else begin
            stage_west[576] <= ring_w_valid;
            stage_east <= stage_west;
        end
    end

    assign ring_e_valid = stage_east[576];
    assign ring_e_data  = stage_east[575:0];

endmodule
