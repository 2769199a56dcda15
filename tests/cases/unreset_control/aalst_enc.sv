// Aalst-ENC ports with an unreset control flop

// The stream ready comes from a flop that no reset clears, so the four-state
// reset check must find s_axis_tready unknown after reset. Every other output
// is driven to its idle value.
module aalst_enc #(
    parameter int LANES = 4
) (
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [63:0]  s_axis_tdata,
    input  logic [7:0]   s_axis_tkeep,
    input  logic         s_axis_tlast,
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [39:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic [2:0]   m_axi_awsize,
    output logic [1:0]   m_axi_awburst,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [127:0] m_axi_wdata,
    output logic [15:0]  m_axi_wstrb,
    output logic         m_axi_wlast,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [1:0]   m_axi_bresp,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         ahb_hsel,
    input  logic [31:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,
    output logic         irq,
    input  logic [575:0] ring_w_data,
    input  logic         ring_w_valid,
    output logic [575:0] ring_e_data,
    output logic         ring_e_valid,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         fab_clk,
    input  logic         fab_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [43:0]  scan_in,
    output logic [43:0]  scan_out
);

    logic ready_q;

    // toggle a ready that no reset clears
    always_ff @(posedge core_clk) begin
        ready_q <= !ready_q;
    end

    assign s_axis_tready = ready_q;

    // tie the other outputs to idle
    assign m_axi_awvalid = 1'b0;
    assign m_axi_awaddr  = '0;
    assign m_axi_awlen   = '0;
    assign m_axi_awsize  = '0;
    assign m_axi_awburst = '0;
    assign m_axi_wvalid  = 1'b0;
    assign m_axi_wdata   = '0;
    assign m_axi_wstrb   = '0;
    assign m_axi_wlast   = 1'b0;
    assign m_axi_bready  = 1'b0;
    assign m_axi_arvalid = 1'b0;
    assign m_axi_araddr  = '0;
    assign m_axi_arlen   = '0;
    assign m_axi_arsize  = '0;
    assign m_axi_arburst = '0;
    assign m_axi_rready  = 1'b0;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;
    assign ahb_hrdata    = '0;
    assign irq           = 1'b0;
    assign ring_e_data   = '0;
    assign ring_e_valid  = 1'b0;
    assign scan_out      = '0;

endmodule
