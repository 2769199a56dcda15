// Reset tree

module reset_tree (
    input  logic clk,
    input  logic rst_n,
    output logic reset,
    output logic ready
);

    logic stage1;
    logic stage2;
    logic stage3;
    logic ready_q;

    // stretch the port reset through three stages
    always_ff @(posedge clk) begin
        stage1 <= !rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // drop ready with the port reset, raise it after the tree releases
    always_ff @(posedge clk) begin
        ready_q <= rst_n && !stage3;
    end

    assign reset = stage3;
    assign ready = ready_q;

endmodule
