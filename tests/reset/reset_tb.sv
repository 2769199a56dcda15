// Four-state reset testbench
`timescale 1ns/1ps

module reset_tb;

  import tb_pkg::*;

  // minimum reset lengths, in sampling edges of each clock
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FAB_RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;
  localparam int TRANSFER_CYCLES = 20000;
  localparam realtime HOLD = 0.1;

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic core_checked;
  logic fab_checked;
  int unknown_cycles;

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [575:0] ring_w_data;
  logic         ring_w_valid;
  logic [575:0] ring_e_data;
  logic         ring_e_valid;
  logic         scan_en;
  logic         test_mode;
  logic [43:0]  scan_in;
  logic [43:0]  scan_out;

  tb_clocks u_clocks (
    .core_clk (core_clk),
    .fab_clk  (fab_clk)
  );

  aalst_enc dut (
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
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
    .m_axi_rlast   (m_axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .ring_w_data   (ring_w_data),
    .ring_w_valid  (ring_w_valid),
    .ring_e_data   (ring_e_data),
    .ring_e_valid  (ring_e_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_stream_driver u_stream (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast)
  );

  tb_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  tb_ahb_master u_ahb (
    .clk    (fab_clk),
    .rst_n  (fab_rst_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  initial begin
    core_cycle = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_checked = 1'b0;
    fab_checked = 1'b0;
    unknown_cycles = 0;
    ring_w_data = '0;
    ring_w_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // drive random ring traffic
  always @(posedge fab_clk) begin
    ring_w_valid <= 1'($urandom);
    for (int k = 0; k < 18; k++)
      ring_w_data[32 * k +: 32] <= $urandom;
  end

  // Unknown outputs

  // Print every control output that is unknown in the first such cycle, then stop.
  function automatic void report_unknown(string domain, string names []);
    string list;
    if (names.size() == 0)
      return;
    list = "";
    foreach (names[k])
      list = {list, k ? " " : "", names[k]};
    $display("unknown in %s cycle %0d (%0.3f ns): %s", domain, core_cycle, $realtime, list);
    unknown_cycles++;
    fail($sformatf("unknown control output after reset: %s", list));
  endfunction

  // Payloads count only while their valid is 1, the handshakes and responses in every cycle.
  always @(posedge core_clk) begin
    if (core_checked) begin
      string names [$];
      if ($isunknown(s_axis_tready)) names.push_back("s_axis_tready");
      if ($isunknown(m_axi_awvalid)) names.push_back("m_axi_awvalid");
      if ($isunknown(m_axi_wvalid)) names.push_back("m_axi_wvalid");
      if ($isunknown(m_axi_bready)) names.push_back("m_axi_bready");
      if ($isunknown(m_axi_arvalid)) names.push_back("m_axi_arvalid");
      if ($isunknown(m_axi_rready)) names.push_back("m_axi_rready");
      if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}))
        names.push_back("m_axi_aw* payload");
      if (m_axi_wvalid === 1'b1 && $isunknown({m_axi_wstrb, m_axi_wlast}))
        names.push_back("m_axi_wstrb or m_axi_wlast");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        names.push_back("m_axi_ar* payload");
      report_unknown("core", names);
    end
  end

  always @(posedge fab_clk) begin
    if (fab_checked) begin
      string names [$];
      if ($isunknown(ahb_hreadyout)) names.push_back("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) names.push_back("ahb_hresp");
      if ($isunknown(irq)) names.push_back("irq");
      if ($isunknown(ring_e_valid)) names.push_back("ring_e_valid");
      if (ring_e_valid === 1'b1 && $isunknown(ring_e_data)) names.push_back("ring_e_data");
      report_unknown("fabric", names);
    end
  end

  // Register access

  task automatic write_register(logic [31:0] address, logic [31:0] data);
    ahb_result_t result;
    u_ahb.access(address, 1'b1, data, 3'b010, result);
    if (result.outcome != 0)
      fail($sformatf("write of %h to %h did not end OKAY", data, address));
  endtask

  task automatic read_register(logic [31:0] address, output logic [31:0] data);
    ahb_result_t result;
    u_ahb.access(address, 1'b0, '0, 3'b010, result);
    if (result.outcome != 0)
      fail($sformatf("read of %h did not end OKAY", address));
    data = result.data;
  endtask

  // Release each reset after its minimum number of sampling edges.
  task automatic release_resets();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(HOLD);
        core_rst_n = 1'b1;
        core_checked = 1'b1;
        $display("core reset released after %0d cycles at %0.3f ns", CORE_RESET_CYCLES, $realtime);
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #(HOLD);
        fab_rst_n = 1'b1;
        fab_checked = 1'b1;
        $display("fabric reset released after %0d cycles at %0.3f ns", FAB_RESET_CYCLES, $realtime);
      end
    join
  endtask

  // Run the first pass of a small case and wait for PARSE_DONE on the interrupt.
  task automatic small_transfer();
    logic [31:0] status;
    longint start;
    load_case("small");
    clear_memory();
    write_register(REG_SPILL_BASE_LO, spill_base[31:0]);
    write_register(REG_SPILL_BASE_HI, {24'b0, spill_base[39:32]});
    write_register(REG_GROUP_TABLE_LO, group_table_base[31:0]);
    write_register(REG_GROUP_TABLE_HI, {24'b0, group_table_base[39:32]});
    write_register(REG_GROUP_COUNT, group_count);
    write_register(REG_IRQ_ENABLE, STATUS_PARSE_DONE);
    u_stream.load_case();
    write_register(REG_COMMAND, START_PARSE);
    $display("first pass of %s started at core cycle %0d", case_name, core_cycle);
    start = core_cycle;
    while (irq !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycle - start > TRANSFER_CYCLES)
        fail($sformatf("no PARSE_DONE within %0d core cycles: %0d of %0d beats taken, %0d write bursts",
                       TRANSFER_CYCLES, u_stream.taken, beat_count, u_memory.write_bursts));
    end
    read_register(REG_STATUS, status);
    $display("first pass done at core cycle %0d: %0d beats, %0d write bursts, STATUS %h", core_cycle,
             u_stream.taken, u_memory.write_bursts, status);
    write_register(REG_STATUS, status & 32'h1E);
  endtask

  initial begin
    logic [31:0] capability;
    fork
      begin
        #(100_000.0);
        fail("watchdog: the run passed 100 us");
      end
    join_none

    release_resets();

    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("idle for %0d core cycles after reset without an unknown control output", IDLE_CYCLES);

    read_register(REG_CAPABILITY, capability);
    $display("CAPABILITY reads %h", capability);
    small_transfer();

    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("idle for %0d more core cycles; the run ended at core cycle %0d", IDLE_CYCLES, core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
