// AHB-Lite register slave

module ahb_regs #(
    parameter int LANES = 4
) (
    input  logic        fab_clk,
    input  logic        fab_rst_n,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [31:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq,

    // bridge
    output logic        access_valid,
    output logic        access_write,
    output logic [12:2] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_rdata,
    input  logic [4:1]  irq_status_fab
);

    localparam logic [31:0] CAPABILITY = {16'hAE01, 4'd0, 4'd8, 4'd0, 4'(LANES)};

    logic        readyout;
    logic        response_error;
    logic [31:0] read_data;
    logic        irq_q;
    logic        pending;
    logic        pending_write;
    logic [12:2] pending_addr;
    logic        transfer;
    logic        local_access;
    logic        size_error;

    // decode the address phase
    assign transfer     = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign size_error   = ahb_hsize != 3'b010;
    assign local_access = ahb_haddr[12:2] == 11'd0;

    // The slave takes the port reset alone, so that it answers an access in
    // the first cycle after the reset. The bridge holds such an access until
    // the fabric reset tree has released.
    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            readyout       <= 1'b1;
            response_error <= 1'b0;
            pending        <= 1'b0;
        end else if (!readyout) begin
            // finish a wait or the first cycle of an error response
            if (response_error) begin
                readyout <= 1'b1;
            end else if (access_done) begin
                readyout       <= !access_error;
                response_error <= access_error;
                pending        <= 1'b0;
            end
        end else if (transfer) begin
            // start a new data phase
            if (size_error) begin
                readyout       <= 1'b0;
                response_error <= 1'b1;
            end else if (local_access) begin
                response_error <= 1'b0;
            end else begin
                readyout       <= 1'b0;
                response_error <= 1'b0;
                pending        <= 1'b1;
            end
        end else begin
            response_error <= 1'b0;
        end
    end

    // capture the address of a bridged access
    always_ff @(posedge fab_clk) begin
        if (readyout && transfer) begin
            pending_write <= ahb_hwrite;
            pending_addr  <= ahb_haddr[12:2];
        end
    end

    // load read data
    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            read_data <= '0;
        end else if (readyout && transfer && local_access && !size_error && !ahb_hwrite) begin
            read_data <= CAPABILITY;
        end else if (pending && access_done && !access_error && !pending_write) begin
            read_data <= access_rdata;
        end
    end

    // register the interrupt
    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= |irq_status_fab;
        end
    end

    assign access_valid  = pending;
    assign access_write  = pending_write;
    assign access_addr   = pending_addr;
    assign access_wdata  = ahb_hwdata;

    assign ahb_hreadyout = readyout;
    assign ahb_hresp     = response_error;
    assign ahb_hrdata    = read_data;
    assign irq           = irq_q;

endmodule
