// Aalst-ENC entropy encoder

module aalst_enc #(
    parameter int LANES = 3
) (
    // residual stream
    input  logic          s_axis_tvalid,
    output logic          s_axis_tready,
    input  logic [63:0]   s_axis_tdata,
    input  logic [7:0]    s_axis_tkeep,
    input  logic          s_axis_tlast,

    // AXI4 master
    output logic          m_axi_awvalid,
    input  logic          m_axi_awready,
    output logic [39:0]   m_axi_awaddr,
    output logic [7:0]    m_axi_awlen,
    output logic [2:0]    m_axi_awsize,
    output logic [1:0]    m_axi_awburst,
    output logic          m_axi_wvalid,
    input  logic          m_axi_wready,
    output logic [127:0]  m_axi_wdata,
    output logic [15:0]   m_axi_wstrb,
    output logic          m_axi_wlast,
    input  logic          m_axi_bvalid,
    output logic          m_axi_bready,
    input  logic [1:0]    m_axi_bresp,
    output logic          m_axi_arvalid,
    input  logic          m_axi_arready,
    output logic [39:0]   m_axi_araddr,
    output logic [7:0]    m_axi_arlen,
    output logic [2:0]    m_axi_arsize,
    output logic [1:0]    m_axi_arburst,
    input  logic          m_axi_rvalid,
    output logic          m_axi_rready,
    input  logic [127:0]  m_axi_rdata,
    input  logic [1:0]    m_axi_rresp,
    input  logic          m_axi_rlast,

    // AHB-Lite slave and interrupt
    input  logic          ahb_hsel,
    input  logic [31:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [2:0]    ahb_hburst,
    input  logic [3:0]    ahb_hprot,
    input  logic [31:0]   ahb_hwdata,
    input  logic          ahb_hready,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp,
    output logic [31:0]   ahb_hrdata,
    output logic          irq,

    // ring
    input  logic [575:0]  ring_w_data,
    input  logic          ring_w_valid,
    output logic [575:0]  ring_e_data,
    output logic          ring_e_valid,

    // clocks, resets and test
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  logic          fab_clk,
    input  logic          fab_rst_n,
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [43:0]   scan_in,
    output logic [43:0]   scan_out
);

    // reset trees
    logic core_reset;
    logic core_ready;
    logic fab_reset;
    logic fab_ready;

    reset_tree u_core_reset_tree (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .reset(core_reset),
        .ready(core_ready)
    );

    reset_tree u_fab_reset_tree (
        .clk  (fab_clk),
        .rst_n(fab_rst_n),
        .reset(fab_reset),
        .ready(fab_ready)
    );

    // pass control
    logic        parse_start;
    logic        code_start;
    logic        keep_counts;
    logic [39:0] spill_base;
    logic [39:0] group_table_base;
    logic [15:0] group_count;
    logic [39:6] table_image_base;
    logic        parse_busy;
    logic        parse_done;
    logic        code_done;
    logic        axi_error;
    logic        hist_busy;
    logic [31:0] token_total;
    logic        stat_slots_full;
    logic        stat_token;

    // parse steps
    logic        step_valid;
    logic        step_ready;
    logic [1:0]  step_kind;
    logic [15:0] step_symbol;
    logic [15:0] step_prev;
    logic [8:0]  step_length;
    logic [12:0] step_distance;
    logic [31:0] step_count;

    // token updates
    logic [1:0]  hist_valid;
    logic [2:0]  hist_cluster0;
    logic [2:0]  hist_cluster1;
    logic [5:0]  hist_token0;
    logic [5:0]  hist_token1;
    logic        hist_ready;

    // token records
    logic        rec_valid;
    logic        rec_ready;
    logic [1:0]  rec_count;
    logic [31:0] rec_data0;
    logic [31:0] rec_data1;
    logic        rec_group_end;
    logic [31:0] rec_residuals;
    logic [3:0]  rec_raw_mod16;

    // firmware windows
    logic        fw_hist_req;
    logic        fw_hist_write;
    logic [8:0]  fw_hist_index;
    logic [15:0] fw_hist_wdata;
    logic        fw_hist_ack;
    logic [15:0] fw_hist_rdata;
    logic        fw_table_req;
    logic        fw_table_write;
    logic [8:0]  fw_table_index;
    logic [31:0] fw_table_wdata;
    logic        fw_table_ack;
    logic [31:0] fw_table_rdata;

    // AXI clients
    logic         wr0_req_valid;
    logic         wr0_req_ready;
    logic [39:0]  wr0_req_addr;
    logic [2:0]   wr0_req_beats;
    logic         wr0_data_valid;
    logic         wr0_data_ready;
    logic [127:0] wr0_data;
    logic [15:0]  wr0_strb;
    logic         wr0_done;
    logic         wr0_error;
    logic         wr1_req_valid;
    logic         wr1_req_ready;
    logic [39:0]  wr1_req_addr;
    logic [2:0]   wr1_req_beats;
    logic         wr1_data_valid;
    logic         wr1_data_ready;
    logic [127:0] wr1_data;
    logic [15:0]  wr1_strb;
    logic         wr1_done;
    logic         wr1_error;
    logic         rd_req_valid;
    logic         rd_req_ready;
    logic [39:0]  rd_req_addr;
    logic [2:0]   rd_req_beats;
    logic         rd_data_valid;
    logic [127:0] rd_data;
    logic         rd_data_last;
    logic         rd_error;

    // second-pass use of the first pass's macros
    logic          image_owner;
    logic [15:0]   image_enable;
    logic          image_write;
    logic [7:0]    image_address;
    logic [127:0]  image_write_data;
    logic [1023:0] image_read_data;
    logic [1:0]    offset_enable;
    logic          offset_write;
    logic [7:0]    offset_address;
    logic [127:0]  offset_read_data;

    // register bridge
    logic        access_valid;
    logic        access_write;
    logic [12:2] access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_rdata;
    logic [4:1]  irq_status_fab;
    logic        reg_req;
    logic        reg_write;
    logic [12:2] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_error;
    logic [4:1]  irq_status;

    // first pass
    front_end #(
        .LANES(LANES)
    ) u_front_end (
        .core_clk     (core_clk),
        .reset        (core_reset),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .ready        (core_ready),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tkeep (s_axis_tkeep),
        .s_axis_tlast (s_axis_tlast),
        .parse_start  (parse_start),
        .group_count  (group_count),
        .parse_busy   (parse_busy),
        .step_valid   (step_valid),
        .step_ready   (step_ready),
        .step_kind    (step_kind),
        .step_symbol  (step_symbol),
        .step_prev    (step_prev),
        .step_length  (step_length),
        .step_distance(step_distance),
        .step_count   (step_count),
        .image_owner     (image_owner),
        .image_enable    (image_enable),
        .image_write     (image_write),
        .image_address   (image_address),
        .image_write_data(image_write_data),
        .image_read_data (image_read_data),
        .offset_enable   (offset_enable),
        .offset_write    (offset_write),
        .offset_address  (offset_address),
        .offset_read_data(offset_read_data)
    );

    tokenizer u_tokenizer (
        .core_clk     (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .step_valid   (step_valid),
        .step_ready   (step_ready),
        .step_kind    (step_kind),
        .step_symbol  (step_symbol),
        .step_prev    (step_prev),
        .step_length  (step_length),
        .step_distance(step_distance),
        .step_count   (step_count),
        .hist_valid   (hist_valid),
        .hist_cluster0(hist_cluster0),
        .hist_cluster1(hist_cluster1),
        .hist_token0  (hist_token0),
        .hist_token1  (hist_token1),
        .hist_ready   (hist_ready),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .rec_count    (rec_count),
        .rec_data0    (rec_data0),
        .rec_data1    (rec_data1),
        .rec_group_end(rec_group_end),
        .rec_residuals(rec_residuals),
        .rec_raw_mod16(rec_raw_mod16)
    );

    histogram u_histogram (
        .core_clk     (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .parse_start  (parse_start),
        .keep_counts  (keep_counts),
        .hist_valid   (hist_valid),
        .hist_cluster0(hist_cluster0),
        .hist_cluster1(hist_cluster1),
        .hist_token0  (hist_token0),
        .hist_token1  (hist_token1),
        .hist_ready   (hist_ready),
        .hist_busy    (hist_busy),
        .fw_hist_req  (fw_hist_req),
        .fw_hist_write(fw_hist_write),
        .fw_hist_index(fw_hist_index),
        .fw_hist_wdata(fw_hist_wdata),
        .fw_hist_ack  (fw_hist_ack),
        .fw_hist_rdata(fw_hist_rdata)
    );

    token_spill u_token_spill (
        .core_clk        (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .parse_start     (parse_start),
        .spill_base      (spill_base),
        .group_table_base(group_table_base),
        .group_count     (group_count),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_count       (rec_count),
        .rec_data0       (rec_data0),
        .rec_data1       (rec_data1),
        .rec_group_end   (rec_group_end),
        .rec_residuals   (rec_residuals),
        .rec_raw_mod16   (rec_raw_mod16),
        .parse_done      (parse_done),
        .token_total     (token_total),
        .wr0_req_valid   (wr0_req_valid),
        .wr0_req_ready   (wr0_req_ready),
        .wr0_req_addr    (wr0_req_addr),
        .wr0_req_beats   (wr0_req_beats),
        .wr0_data_valid  (wr0_data_valid),
        .wr0_data_ready  (wr0_data_ready),
        .wr0_data        (wr0_data),
        .wr0_strb        (wr0_strb),
        .wr0_done        (wr0_done),
        .wr0_error       (wr0_error)
    );

    // second pass
    ans_coder u_ans_coder (
        .core_clk        (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .code_start      (code_start),
        .group_table_base(group_table_base),
        .group_count     (group_count),
        .table_image_base(table_image_base),
        .code_done       (code_done),
        .stat_slots_full (stat_slots_full),
        .stat_token      (stat_token),
        .fw_table_req    (fw_table_req),
        .fw_table_write  (fw_table_write),
        .fw_table_index  (fw_table_index),
        .fw_table_wdata  (fw_table_wdata),
        .fw_table_ack    (fw_table_ack),
        .fw_table_rdata  (fw_table_rdata),
        .image_owner     (image_owner),
        .image_enable    (image_enable),
        .image_write     (image_write),
        .image_address   (image_address),
        .image_write_data(image_write_data),
        .image_read_data (image_read_data),
        .offset_enable   (offset_enable),
        .offset_write    (offset_write),
        .offset_address  (offset_address),
        .offset_read_data(offset_read_data),
        .rd_req_valid    (rd_req_valid),
        .rd_req_ready    (rd_req_ready),
        .rd_req_addr     (rd_req_addr),
        .rd_req_beats    (rd_req_beats),
        .rd_data_valid   (rd_data_valid),
        .rd_data         (rd_data),
        .rd_data_last    (rd_data_last),
        .rd_error        (rd_error),
        .wr1_req_valid   (wr1_req_valid),
        .wr1_req_ready   (wr1_req_ready),
        .wr1_req_addr    (wr1_req_addr),
        .wr1_req_beats   (wr1_req_beats),
        .wr1_data_valid  (wr1_data_valid),
        .wr1_data_ready  (wr1_data_ready),
        .wr1_data        (wr1_data),
        .wr1_strb        (wr1_strb),
        .wr1_done        (wr1_done),
        .wr1_error       (wr1_error)
    );

    // memory port
    axi_master u_axi_master (
        .core_clk      (core_clk),
        .reset         (core_reset),
        .core_rst_n    (core_rst_n),
        .ready         (core_ready),
        .wr0_req_valid (wr0_req_valid),
        .wr0_req_ready (wr0_req_ready),
        .wr0_req_addr  (wr0_req_addr),
        .wr0_req_beats (wr0_req_beats),
        .wr0_data_valid(wr0_data_valid),
        .wr0_data_ready(wr0_data_ready),
        .wr0_data      (wr0_data),
        .wr0_strb      (wr0_strb),
        .wr0_done      (wr0_done),
        .wr0_error     (wr0_error),
        .wr1_req_valid (wr1_req_valid),
        .wr1_req_ready (wr1_req_ready),
        .wr1_req_addr  (wr1_req_addr),
        .wr1_req_beats (wr1_req_beats),
        .wr1_data_valid(wr1_data_valid),
        .wr1_data_ready(wr1_data_ready),
        .wr1_data      (wr1_data),
        .wr1_strb      (wr1_strb),
        .wr1_done      (wr1_done),
        .wr1_error     (wr1_error),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_addr   (rd_req_addr),
        .rd_req_beats  (rd_req_beats),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .rd_data_last  (rd_data_last),
        .rd_error      (rd_error),
        .axi_error     (axi_error),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast)
    );

    // registers
    core_regs u_core_regs (
        .core_clk        (core_clk),
        .reset           (core_reset),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error),
        .parse_start     (parse_start),
        .code_start      (code_start),
        .keep_counts     (keep_counts),
        .spill_base      (spill_base),
        .group_table_base(group_table_base),
        .group_count     (group_count),
        .table_image_base(table_image_base),
        .parse_busy      (parse_busy),
        .parse_done      (parse_done),
        .code_done       (code_done),
        .axi_error       (axi_error),
        .hist_busy       (hist_busy),
        .token_total     (token_total),
        .stat_slots_full (stat_slots_full),
        .stat_token      (stat_token),
        .fw_hist_req     (fw_hist_req),
        .fw_hist_write   (fw_hist_write),
        .fw_hist_index   (fw_hist_index),
        .fw_hist_wdata   (fw_hist_wdata),
        .fw_hist_ack     (fw_hist_ack),
        .fw_hist_rdata   (fw_hist_rdata),
        .fw_table_req    (fw_table_req),
        .fw_table_write  (fw_table_write),
        .fw_table_index  (fw_table_index),
        .fw_table_wdata  (fw_table_wdata),
        .fw_table_ack    (fw_table_ack),
        .fw_table_rdata  (fw_table_rdata),
        .irq_status      (irq_status)
    );

    reg_bridge u_reg_bridge (
        .fab_clk       (fab_clk),
        .fab_reset     (fab_reset),
        .fab_ready     (fab_ready),
        .access_valid  (access_valid),
        .access_write  (access_write),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .access_done   (access_done),
        .access_error  (access_error),
        .access_rdata  (access_rdata),
        .irq_status_fab(irq_status_fab),
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .core_ready    (core_ready),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_error     (reg_error),
        .irq_status    (irq_status)
    );

    ahb_regs #(
        .LANES(LANES)
    ) u_ahb_regs (
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .irq           (irq),
        .access_valid  (access_valid),
        .access_write  (access_write),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .access_done   (access_done),
        .access_error  (access_error),
        .access_rdata  (access_rdata),
        .irq_status_fab(irq_status_fab)
    );

    // ring
    ring_pipe u_ring_pipe (
        .fab_clk     (fab_clk),
        .fab_rst_n   (fab_rst_n),
        .ring_w_data (ring_w_data),
        .ring_w_valid(ring_w_valid),
        .ring_e_data (ring_e_data),
        .ring_e_valid(ring_e_valid)
    );

    // Scan chains are stitched after placement, so the RTL leaves them open.
    assign scan_out = '0;

endmodule
