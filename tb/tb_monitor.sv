// Output port monitor
`timescale 1ns/1ps

module tb_monitor (
  input logic         core_clk,
  input logic         fab_clk,
  input logic         core_rst_n,
  input logic         fab_rst_n,
  input logic         enabled,
  input logic         s_axis_tready,
  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [39:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic [2:0]   m_axi_awsize,
  input logic [1:0]   m_axi_awburst,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready,
  input logic [127:0] m_axi_wdata,
  input logic [15:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_bready,
  input logic         m_axi_arvalid,
  input logic         m_axi_arready,
  input logic [39:0]  m_axi_araddr,
  input logic [7:0]   m_axi_arlen,
  input logic [2:0]   m_axi_arsize,
  input logic [1:0]   m_axi_arburst,
  input logic         m_axi_rready,
  input logic         ahb_hsel,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic         irq,
  input logic [575:0] ring_w_data,
  input logic         ring_w_valid,
  input logic [575:0] ring_e_data,
  input logic         ring_e_valid
);

  import tb_pkg::*;

  // core domain history
  logic core_reset_seen;
  logic aw_waiting;
  logic [52:0] aw_payload;
  logic w_waiting;
  logic [144:0] w_payload;
  logic ar_waiting;
  logic [52:0] ar_payload;

  // fabric domain history
  logic [1:0] fab_reset_seen;
  logic [575:0] ring_data [0:1];
  logic [1:0] ring_valid;
  logic data_phase;
  logic error_first;
  longint ring_checks;

  initial begin
    core_reset_seen = 1'b1;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    aw_payload = '0;
    w_payload = '0;
    ar_payload = '0;
    fab_reset_seen = 2'b11;
    ring_data[0] = '0;
    ring_data[1] = '0;
    ring_valid = 2'b00;
    data_phase = 1'b0;
    error_first = 1'b0;
    ring_checks = 0;
  end

  function automatic void hold_check(string channel, logic waiting, logic valid,
                                     logic [144:0] held, logic [144:0] current);
    if (waiting && !valid)
      fail($sformatf("%s valid fell before its handshake", channel));
    if (waiting && held != current)
      fail($sformatf("%s payload changed before its handshake: %h to %h", channel, held, current));
  endfunction

  always @(posedge core_clk) begin
    if (enabled) begin
      if ($isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid,
                      m_axi_rready}))
        fail("a core-domain valid or ready output is unknown");

      // check that no port is ready or valid while the core is in reset
      if (core_reset_seen && (s_axis_tready || m_axi_awvalid || m_axi_wvalid || m_axi_bready ||
                              m_axi_arvalid || m_axi_rready))
        fail($sformatf("core port active after an edge that sampled the core reset: tready %b awvalid %b wvalid %b bready %b arvalid %b rready %b",
                       s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid,
                       m_axi_rready));

      // check that valid and payload hold until the handshake
      if (core_rst_n) begin
        hold_check("AW", aw_waiting, m_axi_awvalid, 145'(aw_payload),
                   145'({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}));
        hold_check("W", w_waiting, m_axi_wvalid, w_payload, {m_axi_wdata, m_axi_wstrb, m_axi_wlast});
        hold_check("AR", ar_waiting, m_axi_arvalid, 145'(ar_payload),
                   145'({m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}));
      end
    end
    core_reset_seen <= !core_rst_n;
    aw_waiting <= core_rst_n && m_axi_awvalid && !m_axi_awready;
    aw_payload <= {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    w_waiting <= core_rst_n && m_axi_wvalid && !m_axi_wready;
    w_payload <= {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    ar_waiting <= core_rst_n && m_axi_arvalid && !m_axi_arready;
    ar_payload <= {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
  end

  always @(posedge fab_clk) begin
    if (enabled) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq, ring_e_valid}))
        fail("a fabric-domain control output is unknown");

      // check the ring delay of two fabric cycles
      if (fab_reset_seen == 2'b00) begin
        if (ring_e_valid !== ring_valid[1] || ring_e_data !== ring_data[1])
          fail($sformatf("ring_e (valid %b) does not repeat ring_w of two cycles before (valid %b)",
                         ring_e_valid, ring_valid[1]));
        ring_checks++;
      end else if (ring_e_valid)
        fail("ring_e_valid is 1 although a stage was in reset");

      // check the idle AHB response during the fabric reset
      if (fab_reset_seen[0] && !fab_rst_n && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB response during the fabric reset: hreadyout %b hresp %b", ahb_hreadyout,
                       ahb_hresp));

      // check the AHB response rules
      if (fab_rst_n) begin
        if (!data_phase && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("AHB response without a transfer: hreadyout %b hresp %b", ahb_hreadyout,
                         ahb_hresp));
        if (error_first && !(ahb_hresp && ahb_hreadyout))
          fail("ERROR response is not two cycles long");
        if (!error_first && data_phase && ahb_hresp && ahb_hreadyout)
          fail("ERROR response without its first cycle");
      end
    end
    fab_reset_seen <= {fab_reset_seen[0], !fab_rst_n};
    ring_data[0] <= ring_w_data;
    ring_data[1] <= ring_data[0];
    ring_valid <= {ring_valid[0], ring_w_valid};
    if (!fab_rst_n) begin
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else begin
      error_first <= data_phase && ahb_hresp && !ahb_hreadyout;
      if (ahb_hreadyout)
        data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

endmodule
