// Register bridge, fabric to core

module reg_bridge (
    // fabric side
    input  logic        fab_clk,
    input  logic        fab_reset,
    input  logic        fab_ready,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [12:2] access_addr,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic        access_error,
    output logic [31:0] access_rdata,
    output logic [4:1]  irq_status_fab,

    // core side
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        core_ready,
    output logic        reg_req,
    output logic        reg_write,
    output logic [12:2] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error,
    input  logic [4:1]  irq_status
);

    logic        request;
    logic        held_write;
    logic [12:2] held_addr;
    logic [31:0] held_wdata;
    logic        ack_fab;
    logic        core_ready_fab;
    logic        request_core;
    logic        fab_ready_core;
    logic        start;
    logic        refuse;
    logic        cut;
    logic        complete;

    // bring the core state into the fabric domain
    // The ready synchronizers have no reset, so they always show the other
    // side's true state, including in the first cycles after an own reset.
    synchronizer u_core_ready_sync (
        .clk  (fab_clk),
        .reset(1'b0),
        .d    (core_ready),
        .q    (core_ready_fab)
    );

    synchronizer u_ack_sync (
        .clk  (fab_clk),
        .reset(fab_reset),
        .d    (reg_ack),
        .q    (ack_fab)
    );

    synchronizer #(
        .WIDTH(4)
    ) u_irq_sync (
        .clk  (fab_clk),
        .reset(fab_reset),
        .d    (irq_status),
        .q    (irq_status_fab)
    );

    // decide the fabric side of the handshake
    // A new request waits for the previous acknowledge to fall. An access
    // while the core is not ready, or one cut by a core reset, ends in error.
    assign start    = access_valid && !request && fab_ready && core_ready_fab && !ack_fab;
    assign refuse   = access_valid && !request && fab_ready && !core_ready_fab;
    assign cut      = request && !core_ready_fab;
    assign complete = request && core_ready_fab && ack_fab;

    assign access_done  = refuse || cut || complete;
    assign access_error = refuse || cut || reg_error;
    assign access_rdata = reg_rdata;

    always_ff @(posedge fab_clk) begin
        if (fab_reset) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (cut || complete) begin
            request <= 1'b0;
        end
    end

    // hold the access while the request is up
    always_ff @(posedge fab_clk) begin
        if (start) begin
            held_write <= access_write;
            held_addr  <= access_addr;
            held_wdata <= access_wdata;
        end
    end

    // bring the request into the core domain
    synchronizer u_fab_ready_sync (
        .clk  (core_clk),
        .reset(1'b0),
        .d    (fab_ready),
        .q    (fab_ready_core)
    );

    synchronizer u_req_sync (
        .clk  (core_clk),
        .reset(core_reset),
        .d    (request),
        .q    (request_core)
    );

    // drop the request while the fabric is in reset so the core returns to idle
    assign reg_req   = request_core && fab_ready_core;
    assign reg_write = held_write;
    assign reg_addr  = held_addr;
    assign reg_wdata = held_wdata;

endmodule
