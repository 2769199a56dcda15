// Aalst-ENC testbench
`timescale 1ns/1ps

module aalst_enc_tb;

  import tb_pkg::*;
  import tb_decoder_pkg::*;
  import tb_generator_pkg::*;

  localparam int CORE_RESET_CYCLES = 20;
  localparam int FAB_RESET_CYCLES = 10;

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic master_rst_n;
  logic monitor_enabled;

  // Beats of the next first pass may be queued early. The design must leave them until
  // START_PARSE.
  bit preloaded;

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
  logic         ahb_hready;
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
    .ahb_hready    (ahb_hready),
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

  // The only slave answers for the bus, so its ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  tb_ahb_master u_ahb (
    .clk    (fab_clk),
    .rst_n  (master_rst_n),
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

  tb_monitor u_monitor (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .enabled       (monitor_enabled),
    .s_axis_tready (s_axis_tready),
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
    .m_axi_bready  (m_axi_bready),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .ring_w_data   (ring_w_data),
    .ring_w_valid  (ring_w_valid),
    .ring_e_data   (ring_e_data),
    .ring_e_valid  (ring_e_valid)
  );

  initial begin
    core_cycle = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    master_rst_n = 1'b0;
    monitor_enabled = 1'b0;
    preloaded = 1'b0;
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

  // Resets

  // Tasks change the resets a short hold time after the clock edge. A nonblocking write at
  // the edge itself is seen at that edge by some processes and not by others in Verilator.
  localparam realtime HOLD = 0.1;

  realtime core_release_time;

  task automatic set_core_reset(logic value);
    @(posedge core_clk);
    #(HOLD);
    core_rst_n = value;
  endtask

  task automatic set_fab_reset(logic value);
    @(posedge fab_clk);
    #(HOLD);
    fab_rst_n = value;
    master_rst_n = value;
  endtask

  // Hold the core reset for a number of sampling edges. The stream source restarts with it.
  task automatic pulse_core_reset(int cycles);
    set_core_reset(1'b0);
    core_release_time = $realtime + cycles * u_clocks.core_period;
    repeat (cycles / 2) @(posedge core_clk);
    u_stream.flush();
    repeat (cycles - cycles / 2 - 1) @(posedge core_clk);
    set_core_reset(1'b1);
  endtask

  // Hold the fabric reset. With early set, the master leaves reset one edge ahead, so that
  // an access it has queued is sampled in the first cycle after the reset.
  task automatic pulse_fab_reset(int cycles, bit early);
    set_fab_reset(1'b0);
    repeat (cycles - 2) @(posedge fab_clk);
    @(posedge fab_clk);
    #(HOLD);
    if (early)
      master_rst_n = 1'b1;
    set_fab_reset(1'b1);
  endtask

  // Queue a transfer so that its address phase is sampled at the first fabric edge after
  // the core reset ends.
  task automatic push_after_core_reset(logic [31:0] address, logic write, logic [31:0] data,
                                       output int id);
    forever begin
      realtime next_edge;
      @(negedge fab_clk);
      next_edge = $realtime + u_clocks.fab_period / 2.0;
      if (next_edge <= core_release_time && next_edge + u_clocks.fab_period > core_release_time)
        break;
    end
    id = u_ahb.push(address, write, data, 3'b010, 2'b10, 3'b000);
  endtask

  // Register access

  function automatic string outcome_name(int outcome);
    case (outcome)
      0: return "OKAY";
      1: return "ERROR";
      default: return "no response (fabric reset)";
    endcase
  endfunction

  task automatic write_register(logic [31:0] address, logic [31:0] data);
    ahb_result_t result;
    u_ahb.access(address, 1'b1, data, 3'b010, result);
    if (result.outcome != 0)
      fail($sformatf("write of %h to %h ended with %s", data, address, outcome_name(result.outcome)));
  endtask

  task automatic read_register(logic [31:0] address, output logic [31:0] data);
    ahb_result_t result;
    u_ahb.access(address, 1'b0, '0, 3'b010, result);
    if (result.outcome != 0)
      fail($sformatf("read of %h ended with %s", address, outcome_name(result.outcome)));
    data = result.data;
  endtask

  task automatic expect_register(logic [31:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_error(logic [31:0] address, logic write, logic [31:0] data,
                              logic [2:0] size, string what);
    ahb_result_t result;
    u_ahb.access(address, write, data, size, result);
    if (result.outcome != 1)
      fail($sformatf("%s: %s of %h ended with %s, expected ERROR", what, write ? "write" : "read",
                     address, outcome_name(result.outcome)));
  endtask

  // Retry an access that may meet the core still leaving reset.
  task automatic read_after_reset(logic [31:0] address, output logic [31:0] data);
    ahb_result_t result;
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_ahb.access(address, 1'b0, '0, 3'b010, result);
      if (result.outcome == 0) begin
        if (attempt > 0)
          $display("read of %h after the reset ended with ERROR %0d times before OKAY", address,
                   attempt);
        data = result.data;
        return;
      end
      repeat (4) @(posedge fab_clk);
    end
    fail($sformatf("read of %h still ends with ERROR long after the reset", address));
  endtask

  task automatic wait_irq(longint timeout, string what);
    longint start;
    start = core_cycle;
    while (irq !== 1'b1) begin
      @(posedge fab_clk);
      if (core_cycle - start > timeout)
        fail($sformatf("%s: no interrupt after %0d core cycles (beats taken %0d of %0d, write bursts %0d, read bursts %0d)",
                       what, timeout, u_stream.taken, beat_count, u_memory.write_bursts,
                       u_memory.read_bursts));
    end
  endtask

  task automatic wait_irq_low(string what);
    for (int k = 0; k < 40; k++) begin
      if (irq === 1'b0)
        return;
      @(posedge fab_clk);
    end
    fail($sformatf("%s: irq stays high after its status bits were cleared", what));
  endtask

  // Poll STATUS until one of the given bits is set.
  task automatic wait_status(logic [31:0] bits, longint timeout, string what);
    longint start;
    logic [31:0] status;
    start = core_cycle;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & bits) != 0)
        return;
      if (core_cycle - start > timeout)
        fail($sformatf("%s: STATUS still reads %h after %0d core cycles (read bursts %0d, write bursts %0d)",
                       what, status, timeout, u_memory.read_bursts, u_memory.write_bursts));
    end
  endtask

  // Check STATUS, clear the done bits and see the interrupt fall.
  task automatic clear_status(logic [31:0] expected, string what);
    expect_register(REG_STATUS, expected, what);
    write_register(REG_STATUS, expected);
    expect_register(REG_STATUS, 32'h0, {what, ", after clearing"});
    wait_irq_low(what);
  endtask

  // Image load

  // The second pass reads the image in 528 bursts of four beats in address order and codes
  // no token before the last beat. An empty group depends on no table and goes straight to
  // the closer, so its state word and its beat-1 entry are the only writes that may be
  // handed over before the last image beat.
  logic [39:0] image_window = '0;
  int image_bursts = 0;
  int image_beats = 0;
  longint image_last_beat_cycle = 0;
  longint code_first_write_cycle = 0;
  string image_miss;
  bit read_is_image [$];
  longint early_write_cycle [$];
  logic [39:0] early_write_address [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_is_image.delete();
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        bit in_image;
        in_image = m_axi_araddr >= image_window && m_axi_araddr < image_window + 40'(16 * IMAGE_BEATS);
        if (in_image) begin
          if (image_miss == "" && (m_axi_araddr != image_window + 40'(64 * image_bursts) || m_axi_arlen != 8'd3))
            image_miss = $sformatf("image read %0d at %h of %0d beats, expected %h and 4 beats", image_bursts,
                                   m_axi_araddr, m_axi_arlen + 1, image_window + 40'(64 * image_bursts));
          image_bursts++;
        end
        read_is_image.push_back(in_image);
      end
      if (m_axi_rvalid && m_axi_rready && read_is_image.size() > 0) begin
        if (read_is_image[0]) begin
          image_beats++;
          image_last_beat_cycle = core_cycle;
        end
        if (m_axi_rlast)
          void'(read_is_image.pop_front());
      end
      if (m_axi_awvalid && m_axi_awready) begin
        if (code_first_write_cycle == 0)
          code_first_write_cycle = core_cycle;
        if (image_beats < IMAGE_BEATS || image_last_beat_cycle == core_cycle) begin
          early_write_cycle.push_back(core_cycle);
          early_write_address.push_back(m_axi_awaddr);
        end
      end
    end
  end

  function automatic void watch_image_load();
    image_window = {image_base[39:6], 6'b0};
    image_bursts = 0;
    image_beats = 0;
    image_last_beat_cycle = 0;
    code_first_write_cycle = 0;
    image_miss = "";
    early_write_cycle.delete();
    early_write_address.delete();
  endfunction

  // Give the empty group whose state word or beat-1 entry lies at this address, or -1.
  function automatic int empty_group_close(logic [39:0] address);
    logic [39:0] table_base;
    table_base = {group_table_base[39:5], 5'b0};
    for (int g = 0; g < group_count; g++)
      if (group_size[g] == 0) begin
        logic [39:0] state_address;
        logic [39:0] entry_address;
        state_address = stream_end[g] - 40'd4;
        entry_address = table_base + 40'(32 * g + 16);
        if (address[39:4] == state_address[39:4] || address[39:4] == entry_address[39:4])
          return g;
      end
    return -1;
  endfunction

  task automatic check_image_load(string what);
    int early_closes;
    if (image_miss != "")
      fail({what, ": ", image_miss});
    if (image_bursts != IMAGE_BURSTS || image_beats != IMAGE_BEATS)
      fail($sformatf("%s: %0d image bursts and %0d beats read, expected %0d and %0d", what, image_bursts,
                     image_beats, IMAGE_BURSTS, IMAGE_BEATS));

    // check every write handed over up to the last image beat
    early_closes = 0;
    foreach (early_write_cycle[k])
      if (early_write_cycle[k] <= image_last_beat_cycle) begin
        if (empty_group_close(early_write_address[k]) < 0)
          fail($sformatf("%s: write at %h in core cycle %0d, before the last image beat at %0d, is no close of an empty group",
                         what, early_write_address[k], early_write_cycle[k], image_last_beat_cycle));
        early_closes++;
      end
    $display("%s: table image read in %0d bursts, last beat at core cycle %0d, first write at %0d, %0d empty-group writes before the last beat",
             what, image_bursts, image_last_beat_cycle, code_first_write_cycle, early_closes);
  endtask

  // Firmware

  task automatic program_case();
    write_register(REG_SPILL_BASE_LO, spill_base[31:0]);
    write_register(REG_SPILL_BASE_HI, {24'b0, spill_base[39:32]});
    write_register(REG_GROUP_TABLE_LO, group_table_base[31:0]);
    write_register(REG_GROUP_TABLE_HI, {24'b0, group_table_base[39:32]});
    write_register(REG_GROUP_COUNT, group_count);
    write_register(REG_IRQ_ENABLE, 32'h1E);
  endtask

  task automatic write_block(logic [31:0] address, ref logic [31:0] data []);
    ahb_result_t outcome [];
    u_ahb.burst(address, data.size(), 1'b1, data, outcome);
    foreach (outcome[k])
      if (outcome[k].outcome != 0)
        fail($sformatf("write of %h to %h ended with %s", data[k], address + 4 * k,
                       outcome_name(outcome[k].outcome)));
  endtask

  task automatic read_block(logic [31:0] address, int count, ref logic [31:0] data []);
    ahb_result_t outcome [];
    logic [31:0] unused [];
    u_ahb.burst(address, count, 1'b0, unused, outcome);
    data = new[count];
    foreach (outcome[k]) begin
      if (outcome[k].outcome != 0)
        fail($sformatf("read of %h ended with %s", address + 4 * k, outcome_name(outcome[k].outcome)));
      data[k] = outcome[k].data;
    end
  endtask

  task automatic write_histogram(ref logic [15:0] counts [0:511]);
    logic [31:0] data [];
    data = new[512];
    foreach (data[k]) data[k] = {16'b0, counts[k]};
    write_block(REG_HISTOGRAM, data);
  endtask

  task automatic check_histogram(string what);
    logic [31:0] data [];
    int reference [0:511];
    read_block(REG_HISTOGRAM, 512, data);
    foreach (data[k])
      hist_read[k] = data[k][15:0];
    foreach (data[k])
      if (data[k] !== {16'b0, hist_expected[k]})
        fail($sformatf("%s: histogram count of cluster %0d token %0d reads %h, expected %h", what,
                       k / 64, k % 64, data[k], hist_expected[k]));

    // check the case against the bench's own parse
    reference_histogram(reference);
    foreach (reference[k]) begin
      int expected;
      expected = reference[k] + (keep_counts ? int'(hist_init[k]) : 0);
      if (expected > 65535)
        expected = 65535;
      if (expected != int'(hist_expected[k]))
        fail($sformatf("case %s: hist.hex gives %0d for cluster %0d token %0d, the reference parse %0d",
                       case_name, hist_expected[k], k / 64, k % 64, expected));
    end
    $display("%s: 512 histogram counts match", what);
  endtask

  // Tables last written to the block. A core reset leaves them undefined.
  logic [31:0] tables_held [0:511];
  bit tables_valid = 1'b0;

  always @(posedge core_clk)
    if (!core_rst_n)
      tables_valid <= 1'b0;

  task automatic write_tables();
    logic [31:0] data [];
    data = new[512];
    foreach (data[k]) data[k] = ans_table[k];
    write_block(REG_ANS_TABLE, data);
    foreach (data[k]) tables_held[k] = ans_table[k];
    tables_valid = 1'b1;
  endtask

  // Firmware leaves tables that the block already holds, which saves 512 register writes
  // when a case runs again.
  task automatic update_tables();
    bit same;
    same = tables_valid;
    foreach (ans_table[k])
      if (tables_held[k] !== ans_table[k])
        same = 1'b0;
    if (same)
      $display("the block holds these tables already");
    else
      write_tables();
  endtask

  task automatic write_image_base(logic [39:0] base);
    write_register(REG_TABLE_IMAGE_LO, base[31:0]);
    write_register(REG_TABLE_IMAGE_HI, {24'b0, base[39:32]});
  endtask

  // Build the ANS tables from the counts read back, then the table image from the tables, and
  // write both. With compare set, both must equal the case's files.
  task automatic write_firmware_tables(string what, bit compare);
    string error;
    normalize_tables(hist_read, ans_table);
    if (compare) begin
      error = tables_error(ans_table);
      if (error != "")
        fail({what, ": ", error});
    end
    update_tables();
    error = build_image(ans_table);
    if (error != "")
      fail({what, ": ", error});
    if (compare) begin
      error = image_error();
      if (error != "")
        fail({what, ": ", error});
    end
    write_image();
    write_image_base(image_base);
    $display("%s: tables normalized from the counts and table image written at %h%s", what,
             {image_base[39:6], 6'b0}, compare ? ", both equal to the case's" : "");
  endtask

  task automatic check_tables(string what);
    logic [31:0] data [];
    read_block(REG_ANS_TABLE, 512, data);
    foreach (data[k])
      if (data[k] !== {4'b0, ans_table[k][27:16], 3'b0, ans_table[k][12:0]})
        fail($sformatf("%s: table entry of cluster %0d token %0d reads %h, expected %h", what, k / 64,
                       k % 64, data[k], ans_table[k]));
  endtask

  longint pass_first_beat;
  longint pass_last_response;
  longint pass_start_cycle;

  task automatic start_first_pass();
    logic [31:0] command;
    u_memory.last_response_cycle = 0;
    if (keep_counts)
      write_histogram(hist_init);
    if (!preloaded) begin
      u_stream.clear_counts();
      u_stream.load_case();
    end
    preloaded = 1'b0;
    repeat (8) @(posedge fab_clk);
    if (u_stream.taken != 0)
      fail($sformatf("%0d beats taken before START_PARSE", u_stream.taken));
    command = keep_counts ? (START_PARSE | KEEP_COUNTS) : START_PARSE;
    pass_start_cycle = core_cycle;
    write_register(REG_COMMAND, command);
    $display("first pass of %s started at core cycle %0d", case_name, core_cycle);
  endtask

  // Check PASS_CYCLES against the time from the start write to the interrupt and against the
  // span from the first cycle the pass must have run to its last write response.
  task automatic check_pass_cycles(string what, longint start, longint first_active);
    logic [31:0] cycles;
    longint elapsed;
    longint active;
    elapsed = core_cycle - start;
    active = u_memory.last_response_cycle - first_active;
    read_register(REG_PASS_CYCLES, cycles);
    if (longint'(cycles) > elapsed || longint'(cycles) < active)
      fail($sformatf("%s: PASS_CYCLES %0d, expected between %0d and %0d", what, cycles, active,
                     elapsed));
  endtask

  task automatic finish_first_pass(string what, bit preload_next = 1'b0);
    wait_irq(longint'(20000 + 12 * residual_total), what);
    pass_first_beat = u_stream.first_taken_cycle;
    pass_last_response = u_memory.last_response_cycle;
    if (u_stream.taken != beat_count)
      fail($sformatf("%s: %0d beats taken, the case has %0d", what, u_stream.taken, beat_count));
    if (preload_next) begin
      u_stream.clear_counts();
      u_stream.load_case();
      preloaded = 1'b1;
    end
    check_pass_cycles(what, pass_start_cycle, pass_first_beat - 256);
    clear_status(STATUS_PARSE_DONE, what);
    expect_register(REG_TOKEN_TOTAL, token_total, {what, ", TOKEN_TOTAL"});
    $display("%s done: %0d residuals from core cycle %0d to %0d", what, residual_total,
             pass_first_beat, pass_last_response);
  endtask

  task automatic between_passes(string what);
    check_histogram(what);
    write_firmware_tables(what, 1'b1);
    write_stream_ends();
    load_expected("memory_pass1.hex");
    compare_memory(what);
  endtask

  task automatic second_pass(string what, bit compare = 1'b1);
    longint start;
    logic [31:0] cycles;
    logic [31:0] full_cycles;
    logic [31:0] full_tokens;
    u_memory.first_request_cycle = 0;
    start = core_cycle;
    watch_image_load();
    write_register(REG_COMMAND, START_CODE);
    wait_irq(longint'(40000 + 12 * token_total), what);
    check_pass_cycles(what, start, u_memory.first_request_cycle);
    clear_status(STATUS_CODE_DONE, what);
    check_image_load(what);

    // check the coder statistics against the pass
    read_register(REG_PASS_CYCLES, cycles);
    read_register(REG_CODE_FULL_CYCLES, full_cycles);
    read_register(REG_CODE_FULL_TOKENS, full_tokens);
    if (full_tokens > full_cycles || full_cycles > cycles || full_tokens > token_total)
      fail($sformatf("%s: CODE_FULL_TOKENS %0d, CODE_FULL_CYCLES %0d, PASS_CYCLES %0d and %0d tokens disagree",
                     what, full_tokens, full_cycles, cycles, token_total));
    if (group_count < 8 && (full_cycles != 0 || full_tokens != 0))
      fail($sformatf("%s: %0d groups cannot keep eight slots busy, yet CODE_FULL_CYCLES is %0d",
                     what, group_count, full_cycles));
    if (compare) begin
      load_expected("memory.hex");
      compare_memory(what);
    end
    check_streams();
  endtask

  // Run both passes of a case on a fresh memory.
  task automatic run_case(string name, profile_t profile, bit preload_next = 1'b0);
    $display("--- case %s, stall profile %s", name, profile.name());
    load_case(name);
    clear_memory();
    u_stream.configure(profile);
    u_memory.configure(profile);
    u_ahb.idle_percent = (profile == PROFILE_FAST) ? 0 : 30;
    u_ahb.busy_percent = (profile == PROFILE_FAST) ? 0 : 10;
    program_case();
    start_first_pass();
    finish_first_pass({name, " first pass"}, preload_next);
    between_passes({name, " first pass"});
    second_pass({name, " second pass"});
  endtask

  // Check the register reset values after a core reset.
  task automatic check_core_registers(logic [31:0] irq_enable, string what);
    expect_register(REG_STATUS, 32'h0, what);
    expect_register(REG_IRQ_ENABLE, irq_enable, what);
    expect_register(REG_SPILL_BASE_LO, 32'h0, what);
    expect_register(REG_SPILL_BASE_HI, 32'h0, what);
    expect_register(REG_GROUP_TABLE_LO, 32'h0, what);
    expect_register(REG_GROUP_TABLE_HI, 32'h0, what);
    expect_register(REG_GROUP_COUNT, 32'h0, what);
    expect_register(REG_TOKEN_TOTAL, 32'h0, what);
    expect_register(REG_TABLE_IMAGE_LO, 32'h0, what);
    expect_register(REG_TABLE_IMAGE_HI, 32'h0, what);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is high after the core reset", what));
  endtask

  // Reset the core for the minimum length with an access in the first fabric cycle after it.
  // The access may still meet the core in reset and end with ERROR, and then has no effect.
  task automatic core_reset_with_access(string what);
    int id;
    ahb_result_t result;
    logic [31:0] irq_enable;
    logic [31:0] data;
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        push_after_core_reset(REG_IRQ_ENABLE, 1'b1, 32'h1E, id);
      end
    join
    u_ahb.wait_done(id, result);
    if (result.outcome == 2)
      fail($sformatf("%s: access after the core reset got no response", what));
    $display("%s: IRQ_ENABLE write in the first fabric cycle after the core reset ended with %s",
             what, outcome_name(result.outcome));
    irq_enable = (result.outcome == 0) ? 32'h1E : 32'h0;
    read_after_reset(REG_STATUS, data);
    check_core_registers(irq_enable, what);
    write_register(REG_IRQ_ENABLE, 32'h0);
  endtask

  // A figure below its goal fails the run at its end, so that the rest of the run still
  // checks the design and counts towards the run time (unless +figures_only is given).
  string figure_miss = "";

  // Print the throughput of the last first pass and hold it to its goal.
  task automatic print_first_pass_figure(string figure, real goal);
    real rate;
    logic [31:0] cycles;
    if (pass_first_beat == 0 || pass_last_response <= pass_first_beat)
      fail("no first-pass interval to measure");
    rate = real'(residual_total) / real'(pass_last_response - pass_first_beat + 1);
    read_register(REG_PASS_CYCLES, cycles);
    $display("first pass: %0d residuals in %0d core cycles from the first beat to the last write response; PASS_CYCLES %0d",
             residual_total, pass_last_response - pass_first_beat + 1, cycles);
    $display("FIGURE %s %0.4f", figure, rate);
    if (rate < goal && figure_miss == "") begin
      figure_miss = $sformatf("%s %0.4f is below the goal of %0.2f residuals a cycle", figure, rate, goal);
      $display("%s; the run goes on and judges it at its end", figure_miss);
    end
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] capability;
    logic [31:0] cycles;
    logic [31:0] full_cycles;
    logic [31:0] full_tokens;
    read_register(REG_CAPABILITY, capability);
    $display("FIGURE match_lanes %0d", capability[3:0]);
    load_case("workload");
    clear_memory();
    program_case();
    start_first_pass();
    finish_first_pass("workload first pass");
    print_first_pass_figure("first_pass_symbols_per_cycle", 0.5 * real'(capability[3:0]));
    between_passes("workload first pass");
    second_pass("workload second pass");
    read_register(REG_CODE_FULL_CYCLES, full_cycles);
    read_register(REG_CODE_FULL_TOKENS, full_tokens);
    $display("second pass: %0d tokens coded in %0d cycles with all eight group slots busy",
             full_tokens, full_cycles);
    if (full_cycles == 0)
      fail("the workload never kept all eight group slots busy, so the coder rate is unmeasured");
    if (full_tokens > full_cycles)
      fail("CODE_FULL_TOKENS exceeds CODE_FULL_CYCLES at one token a cycle");
    $display("FIGURE coder_tokens_per_cycle %0.4f", real'(full_tokens) / real'(full_cycles));
    read_register(REG_PASS_CYCLES, cycles);
    $display("second pass: PASS_CYCLES %0d for the whole pass, table load included", cycles);
    run_case("odd_rows", PROFILE_FAST);
  endtask

  task automatic run_worst();
    load_case("worst");
    clear_memory();
    program_case();
    start_first_pass();
    finish_first_pass("worst first pass");
    print_first_pass_figure("first_pass_worst_symbols_per_cycle", 0.5);
    between_passes("worst first pass");
    second_pass("worst second pass");
  endtask

  task automatic run_groups();
    run_case("groups", PROFILE_RANDOM);
    run_case("align3", PROFILE_RANDOM);
    run_case("repeats", PROFILE_BURSTY);
    run_case("distance", PROFILE_BURSTY);
  endtask

  task automatic run_stalls();
    profile_t profiles [6] = '{PROFILE_FAST, PROFILE_RANDOM, PROFILE_BURSTY, PROFILE_AW_FIRST,
                               PROFILE_W_FIRST, PROFILE_SLOW};
    foreach (profiles[p])
      run_case("edges", profiles[p], p < 5);
    run_case("groups", PROFILE_W_FIRST);
    run_case("hazards", PROFILE_BURSTY);

    // The second image follows a second pass, whose table image is left in the head, window
    // and chain macros, and then a core reset alone. Both times its tokens must be those of
    // the model, which starts from an empty head table.
    run_case("second_image", PROFILE_RANDOM);
    core_reset_with_access("core reset between two images");
    run_case("second_image", PROFILE_W_FIRST);
  endtask

  task automatic run_saturate();
    run_case("saturate", PROFILE_RANDOM);
    if (!keep_counts)
      fail("case saturate does not set KEEP_COUNTS");
  endtask

  // Random groups checked against the bench's own parse. Firmware builds the tables from
  // the counts, and the memory is checked for stray writes.
  task automatic run_random_case(int groups, int residual_limit, profile_t profile,
                                 bit built_groups = 1'b0);
    int reference [0:511];
    $display("--- random case, stall profile %s", profile.name());
    make_random_case(groups, residual_limit, built_groups);
    clear_memory();
    u_stream.configure(profile);
    u_memory.configure(profile);
    u_ahb.idle_percent = 30;
    u_ahb.busy_percent = 10;
    program_case();
    start_first_pass();
    finish_first_pass("random first pass");
    reference_histogram(reference);
    foreach (reference[k])
      hist_expected[k] = (reference[k] > 65535) ? 16'hFFFF : 16'(reference[k]);
    check_histogram("random first pass");
    write_firmware_tables("random first pass", 1'b0);
    place_streams();
    write_stream_ends();
    second_pass("random second pass", 1'b0);
    check_untouched();
  endtask

  task automatic run_random();
    run_random_case(12, 12000, PROFILE_RANDOM);
    run_random_case(20, 6000, PROFILE_W_FIRST, 1'b1);
  endtask

  task automatic run_sweep();
    run_case("sweep", PROFILE_FAST);
  endtask

  // Groups that end in full beats and a tlast beat without residuals. The next group's beats
  // follow that beat at once under the fast profile.
  task automatic run_empty_last();
    string names [6] = '{"empty_last", "empty_copy", "empty_random1", "empty_random2", "empty_random3",
                         "empty_random4"};
    profile_t profiles [6] = '{PROFILE_FAST, PROFILE_FAST, PROFILE_FAST, PROFILE_RANDOM, PROFILE_BURSTY,
                               PROFILE_W_FIRST};
    foreach (names[k])
      run_case(names[k], profiles[k]);
  endtask

  // Start a first pass of no group and poll STATUS until it shows PARSE_DONE.
  task automatic empty_pass(bit keep, string what, output logic [31:0] status);
    longint start;
    expect_register(REG_STATUS, 32'h0, {what, ", STATUS before the start"});
    write_register(REG_GROUP_COUNT, 32'h0);
    start = core_cycle;
    write_register(REG_COMMAND, keep ? START_PARSE | KEEP_COUNTS : START_PARSE);
    do begin
      read_register(REG_STATUS, status);
      if (!status[1] && core_cycle - start > 2000)
        fail($sformatf("%s: STATUS still reads %h 2000 core cycles after the start", what, status));
    end while (!status[1]);
    if ((status & ~(STATUS_BUSY | STATUS_PARSE_DONE)) != 0)
      fail($sformatf("%s: STATUS reads %h at PARSE_DONE", what, status));
    $display("%s: STATUS %h in the first read that shows PARSE_DONE, %0d core cycles after the start write",
             what, status, core_cycle - start);
  endtask

  // Passes of no group, with and without KEEP_COUNTS. BUSY falls within a cycle of PARSE_DONE,
  // so a start written on the first read that shows PARSE_DONE is taken.
  task automatic run_empty_pass();
    logic [31:0] status;
    logic [31:0] later;
    string what;
    load_case("small");
    clear_memory();
    u_stream.configure(PROFILE_FAST);
    u_memory.configure(PROFILE_FAST);
    u_ahb.idle_percent = 0;
    u_ahb.busy_percent = 0;
    program_case();

    // Read STATUS twice at PARSE_DONE. Each read crosses to the core domain and back, so the
    // second samples STATUS several core cycles after the first, where BUSY must be 0.
    for (int keep = 0; keep < 2; keep++) begin
      what = keep ? "pass of no group with KEEP_COUNTS" : "pass of no group";
      empty_pass(keep, what, status);
      read_register(REG_STATUS, later);
      if (later !== STATUS_PARSE_DONE)
        fail($sformatf("%s: STATUS reads %h at PARSE_DONE and %h in the next read, so BUSY outlives PARSE_DONE by more than a cycle",
                       what, status, later));
      clear_status(STATUS_PARSE_DONE, what);
    end

    // START_CODE on PARSE_DONE, from the memory of the case's first pass
    write_register(REG_GROUP_COUNT, group_count);
    start_first_pass();
    finish_first_pass("small first pass");
    between_passes("small first pass");
    for (int keep = 0; keep < 2; keep++) begin
      what = keep ? "START_CODE after a pass of no group with KEEP_COUNTS" : "START_CODE after a pass of no group";
      load_expected("memory_pass1.hex");
      for (int i = 0; i < MEMORY_WORDS; i++)
        memory_words[i] = expected_words[i];
      empty_pass(keep, what, status);
      write_register(REG_GROUP_COUNT, group_count);
      watch_image_load();
      write_register(REG_COMMAND, START_CODE);
      expect_register(REG_STATUS, STATUS_BUSY | STATUS_PARSE_DONE, {what, ", STATUS after the start"});
      write_register(REG_STATUS, STATUS_PARSE_DONE);
      wait_irq_low(what);
      wait_irq(longint'(40000 + 12 * token_total), what);
      clear_status(STATUS_CODE_DONE, what);
      check_image_load(what);
      load_expected("memory.hex");
      compare_memory(what);
      check_streams();
    end

    // START_PARSE on PARSE_DONE, with the case's beats waiting at the input
    for (int keep = 0; keep < 2; keep++) begin
      what = keep ? "START_PARSE after a pass of no group with KEEP_COUNTS" : "START_PARSE after a pass of no group";
      clear_memory();
      u_memory.last_response_cycle = 0;
      u_stream.clear_counts();
      u_stream.load_case();
      empty_pass(keep, what, status);
      if (u_stream.taken != 0)
        fail($sformatf("%s: %0d beats taken in the pass of no group", what, u_stream.taken));
      write_register(REG_GROUP_COUNT, group_count);
      pass_start_cycle = core_cycle;
      write_register(REG_COMMAND, START_PARSE);
      expect_register(REG_STATUS, STATUS_BUSY | STATUS_PARSE_DONE, {what, ", STATUS after the start"});
      write_register(REG_STATUS, STATUS_PARSE_DONE);
      wait_irq_low(what);
      finish_first_pass(what);
      between_passes(what);
      second_pass({what, ", second pass"});
    end
  endtask

  // Core reset in mid-traffic: in the head-table clear, in the input, in a write burst and in
  // the second pass. Each is followed by an access in its first fabric cycle.
  task automatic run_reset_core();
    load_case("small");
    clear_memory();

    program_case();
    start_first_pass();
    repeat (60) @(posedge core_clk);
    core_reset_with_access("core reset in the head-table clear");

    program_case();
    start_first_pass();
    while (u_stream.taken < beat_count / 3)
      @(posedge core_clk);
    core_reset_with_access("core reset in the input");

    program_case();
    start_first_pass();
    do
      @(posedge core_clk);
    while (!(m_axi_wvalid && m_axi_wready && (!m_axi_wlast || u_stream.taken == beat_count)));
    core_reset_with_access("core reset in a write burst");

    program_case();
    start_first_pass();
    finish_first_pass("small first pass");
    between_passes("small first pass");
    // Cut the table load halfway. Registers and tables are lost, and the next second pass
    // must load the whole image again from its first burst.
    watch_image_load();
    write_register(REG_COMMAND, START_CODE);
    while (image_bursts < IMAGE_BURSTS / 2)
      @(posedge core_clk);
    repeat ($urandom_range(6, 0)) @(posedge core_clk);
    core_reset_with_access("core reset in the table load of the second pass");
    program_case();
    write_tables();
    write_image_base(image_base);
    second_pass("small second pass after the cut load");

    run_case("small", PROFILE_RANDOM);
  endtask

  // Fabric reset while each pass runs. The pass finishes, its interrupt follows, and the ring
  // recovers.
  task automatic fab_reset_with_access(string what);
    int id;
    ahb_result_t result;
    fork
      pulse_fab_reset(FAB_RESET_CYCLES, 1'b1);
      begin
        repeat (3) @(negedge fab_clk);
        id = u_ahb.push(REG_IRQ_ENABLE, 1'b1, 32'h1E, 3'b010, 2'b10, 3'b000);
      end
    join
    u_ahb.wait_done(id, result);
    if (result.outcome != 0)
      fail($sformatf("%s: write in the first cycle after the fabric reset ended with %s", what,
                     outcome_name(result.outcome)));
    expect_register(REG_IRQ_ENABLE, 32'h1E, what);
    $display("%s: the write in the first fabric cycle after the reset was taken", what);
  endtask

  task automatic run_reset_fab();
    longint checks;
    load_case("small");
    clear_memory();
    program_case();
    start_first_pass();
    while (u_stream.taken < beat_count / 2)
      @(posedge core_clk);
    fab_reset_with_access("fabric reset in the input");
    while (u_stream.taken < beat_count)
      @(posedge core_clk);
    repeat ($urandom_range(40, 0)) @(posedge core_clk);
    fab_reset_with_access("fabric reset at the end of the first pass");
    finish_first_pass("small first pass");
    between_passes("small first pass");
    watch_image_load();
    write_register(REG_COMMAND, START_CODE);
    while (image_bursts < IMAGE_BURSTS / 3)
      @(posedge core_clk);
    fab_reset_with_access("fabric reset in the table load");
    if (image_beats >= IMAGE_BEATS)
      fail("the table load ended before the fabric reset did");
    checks = u_monitor.ring_checks;
    wait_irq(longint'(40000 + 12 * token_total), "small second pass");
    clear_status(STATUS_CODE_DONE, "small second pass");
    check_image_load("small second pass");
    load_expected("memory.hex");
    compare_memory("small second pass");
    check_streams();
    if (u_monitor.ring_checks <= checks)
      fail("the ring was not checked after the fabric reset");
  endtask

  // Both resets from a random start: random traffic on every input before any reset.
  task automatic run_reset_both();
    int id;
    ahb_result_t result;
    logic [31:0] data;
    load_case("small");
    for (int i = 0; i < MEMORY_WORDS; i++)
      memory_words[i] = {$urandom, $urandom, $urandom, $urandom};
    u_memory.strict = 1'b0;
    u_memory.configure(PROFILE_RANDOM);
    u_stream.configure(PROFILE_RANDOM);
    for (int b = 0; b < 64; b++)
      u_stream.push_beat({3'b0, 1'($urandom), 8'($urandom), $urandom, $urandom});
    u_ahb.random_mode = 1'b1;
    set_core_reset(1'b1);
    set_fab_reset(1'b1);
    repeat (200 + $urandom_range(100, 0)) @(posedge core_clk);

    // assert both together for the minimum length
    fork
      begin
        set_core_reset(1'b0);
        repeat (4) @(posedge core_clk);
        monitor_enabled = 1'b1;
        u_stream.flush();
        repeat (CORE_RESET_CYCLES - 5) @(posedge core_clk);
        set_core_reset(1'b1);
      end
      begin
        set_fab_reset(1'b0);
        u_ahb.random_mode = 1'b0;
        repeat (FAB_RESET_CYCLES - 2) @(posedge fab_clk);
        @(negedge fab_clk);
        id = u_ahb.push(REG_CAPABILITY, 1'b0, '0, 3'b010, 2'b10, 3'b000);
        @(posedge fab_clk);
        #(HOLD);
        master_rst_n = 1'b1;
        set_fab_reset(1'b1);
      end
    join
    u_memory.strict = 1'b1;
    u_ahb.wait_done(id, result);
    if (result.outcome != 0 || result.data[31:16] != 16'hAE01)
      fail($sformatf("CAPABILITY read in the first cycle after both resets: %s, %h",
                     outcome_name(result.outcome), result.data));
    read_after_reset(REG_STATUS, data);
    check_core_registers(32'h0, "both resets");
    run_case("small", PROFILE_RANDOM);
  endtask

  // Reset the fabric in each cycle of a histogram or table access. A write lands once or not
  // at all, a read changes nothing, and a later write is not undone by a replay.
  task automatic window_reset();
    ahb_result_t result;
    int span;
    u_ahb.access(REG_HISTOGRAM, 1'b0, '0, 3'b010, result);
    span = int'(result.done_cycle - result.address_cycle);
    $display("a histogram read takes %0d fabric cycles from its address phase", span);

    for (int k = 0; k < 4 * (span + 4); k++) begin
      int id;
      bit in_table;
      bit write;
      logic [31:0] address;
      logic [31:0] mask;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] later_value;
      logic [31:0] data;
      string what;
      in_table = k % 4 >= 2;
      write = k % 2 == 0;
      address = (in_table ? REG_ANS_TABLE : REG_HISTOGRAM) + 32'(4 * $urandom_range(511, 0));
      mask = in_table ? 32'h0FFF_1FFF : 32'h0000_FFFF;
      old_value = $urandom & mask;
      do
        new_value = $urandom & mask;
      while (new_value == old_value);
      later_value = ~new_value & mask;
      what = $sformatf("fabric reset %0d cycles into a %s %s of %h", k / 4,
                       in_table ? string'("table") : string'("histogram"),
                       write ? string'("write") : string'("read"), address);

      // start from a known word, then cut the access
      write_register(address, old_value);
      id = u_ahb.push(address, write, new_value, 3'b010, 2'b10, 3'b000);
      while (!u_ahb.address_start.exists(id) && !u_ahb.finished(id))
        @(posedge fab_clk);
      repeat (k / 4) @(posedge fab_clk);
      pulse_fab_reset(FAB_RESET_CYCLES, 1'b1);
      u_ahb.wait_done(id, result);

      // check the outcome against the word left behind
      read_register(address, data);
      if (write && result.outcome == 0 && data !== new_value)
        fail($sformatf("%s ended OKAY, yet the word reads %h, expected %h", what, data, new_value));
      if (write && result.outcome == 1 && data !== old_value)
        fail($sformatf("%s ended with ERROR, yet the word reads %h, expected %h", what, data, old_value));
      if (write && data !== old_value && data !== new_value)
        fail($sformatf("%s: the word reads %h, neither the old %h nor the new %h", what, data, old_value,
                       new_value));
      if (!write && data !== old_value)
        fail($sformatf("%s: the word reads %h afterwards, expected %h", what, data, old_value));
      if (!write && result.outcome == 0 && result.data !== old_value)
        fail($sformatf("%s ended OKAY with %h, expected %h", what, result.data, old_value));

      // see that no replay overwrites a later write
      write_register(address, later_value);
      repeat (40) @(posedge core_clk);
      expect_register(address, later_value, {what, ", then written again"});
    end
    $display("fabric resets cut %0d histogram and table accesses at every offset", 4 * (span + 4));
    tables_valid = 1'b0;
  endtask

  // Reset each domain in each cycle of a register transfer.
  task automatic run_bridge_reset();
    ahb_result_t result;
    int span;
    load_case("small");
    clear_memory();
    u_ahb.access(REG_STATUS, 1'b0, '0, 3'b010, result);
    span = int'(result.done_cycle - result.address_cycle);
    u_ahb.access(REG_GROUP_COUNT, 1'b1, '0, 3'b010, result);
    if (result.done_cycle - result.address_cycle > span)
      span = int'(result.done_cycle - result.address_cycle);
    $display("a register transfer takes up to %0d fabric cycles from its address phase", span);

    // core reset: a write takes effect once or ends with ERROR, and is never replayed
    for (int k = 0; k < 2 * span + 12; k++) begin
      int id;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] expected;
      value = {8'($urandom_range(255, 1)), 24'($urandom)};
      if (k % 3 == 2)
        write_register(REG_GROUP_COUNT, 32'h5A5A);
      id = u_ahb.push(k % 3 == 2 ? REG_GROUP_COUNT : REG_SPILL_BASE_LO, k % 3 != 2,
                      value, 3'b010, 2'b10, 3'b000);
      while (!u_ahb.address_start.exists(id) && !u_ahb.finished(id))
        @(posedge core_clk);
      repeat (k) @(posedge core_clk);
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        u_ahb.wait_done(id, result);
      join
      if (result.outcome == 2)
        fail($sformatf("core reset %0d cycles into a transfer: no response", k));
      repeat (8) @(posedge fab_clk);
      read_after_reset(REG_SPILL_BASE_LO, data);
      if (k % 3 != 2) begin
        expected = (result.outcome == 0 && result.done_time > core_release_time) ? value : 32'h0;
        if (data !== expected)
          fail($sformatf("core reset %0d cycles into a SPILL_BASE_LO write that ended with %s: the register holds %h, expected %h",
                         k, outcome_name(result.outcome), data, expected));
      end else if (result.outcome == 0 && result.data !== 32'h5A5A && result.data !== 32'h0) begin
        fail($sformatf("core reset %0d cycles into a GROUP_COUNT read: OKAY with %h", k, result.data));
      end
      check_core_registers(32'h0, $sformatf("core reset %0d cycles into a transfer", k));
    end

    // fabric reset: a start command takes effect once or not at all
    program_case();
    write_register(REG_GROUP_COUNT, 32'h1);
    for (int k = 0; k < span + 8; k++) begin
      int id;
      int check_id;
      ahb_result_t check;
      logic [31:0] status;
      id = u_ahb.push(REG_COMMAND, 1'b1, START_PARSE, 3'b010, 2'b10, 3'b000);
      while (!u_ahb.address_start.exists(id) && !u_ahb.finished(id))
        @(posedge fab_clk);
      repeat (k) @(posedge fab_clk);
      fork
        pulse_fab_reset(FAB_RESET_CYCLES, 1'b1);
        begin
          @(posedge fab_clk);
          @(negedge fab_clk);
          check_id = u_ahb.push(REG_STATUS, 1'b0, '0, 3'b010, 2'b10, 3'b000);
        end
      join
      u_ahb.wait_done(id, result);
      u_ahb.wait_done(check_id, check);
      if (check.outcome != 0)
        fail($sformatf("fabric reset %0d cycles into a transfer: the read in the first cycle after it ended with %s",
                       k, outcome_name(check.outcome)));
      if (check.data[4])
        fail($sformatf("fabric reset %0d cycles into a START_PARSE write: COMMAND_ERROR is set, so it took effect twice", k));
      if (result.outcome == 0 && !check.data[0])
        fail($sformatf("fabric reset %0d cycles into a START_PARSE write that ended OKAY: the pass is not running", k));
      repeat (100) @(posedge core_clk);
      read_register(REG_STATUS, status);
      if (status != (check.data & STATUS_BUSY))
        fail($sformatf("fabric reset %0d cycles into a START_PARSE write: STATUS %h later turned into %h",
                       k, check.data, status));
      if (status[0]) begin
        u_stream.clear_counts();
        u_stream.push_beat({3'b0, 1'b1, 8'h00, 64'($urandom)});
        wait_irq(20000, "empty group");
        clear_status(STATUS_PARSE_DONE, "empty group");
      end
    end
    window_reset();

    // core registers keep working afterwards
    run_case("small", PROFILE_RANDOM);
  endtask

  // Code case edges with firmware's own tables, which hold the edge cases of the alias
  // mapping, and check the streams by decoding them.
  task automatic run_edge_tables();
    int mixed_cluster;
    int single_cluster;
    int equal_cluster;
    int low;
    int exact;
    int high;
    string error;
    load_case("edges");
    clear_memory();
    program_case();
    start_first_pass();
    finish_first_pass("edges first pass");
    check_histogram("edges first pass");
    edge_tables(hist_read, ans_table, mixed_cluster, single_cluster, equal_cluster, low, exact, high);
    write_tables();
    error = build_image(ans_table);
    if (error == "")
      error = edge_error(mixed_cluster, single_cluster, equal_cluster, low, exact, high);
    if (error != "")
      fail({"edge tables: ", error});
    write_image();
    write_image_base(image_base);
    place_streams();
    write_stream_ends();
    $display("edge tables: one token in cluster %0d, 64 equal in cluster %0d, and 1, 64 and 65 for tokens %0d, %0d and %0d in cluster %0d",
             single_cluster, equal_cluster, low, exact, high, mixed_cluster);
    second_pass("edges second pass with the edge tables", 1'b0);
    check_untouched();
  endtask

  // Register access rules, interrupt enables and AXI error responses.
  task automatic run_firmware();
    logic [31:0] capability;
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] noise [0:511];
    logic [31:0] unmapped [5] = '{32'h03C, 32'h400, 32'h7FC, 32'h1800, 32'h1FFC};

    // check the capability register
    read_register(REG_CAPABILITY, capability);
    if (capability[31:16] != 16'hAE01 || capability[11:8] != 4'd8 || capability[15:12] != 0 ||
        capability[7:4] != 0 || (capability[3:0] != 3 && capability[3:0] != 4))
      fail($sformatf("CAPABILITY reads %h", capability));

    // check reserved bits
    write_register(REG_SPILL_BASE_HI, 32'hFFFF_FFFF);
    expect_register(REG_SPILL_BASE_HI, 32'h0000_00FF, "reserved bits of SPILL_BASE_HI");
    write_register(REG_GROUP_TABLE_HI, 32'hFFFF_FFFF);
    expect_register(REG_GROUP_TABLE_HI, 32'h0000_00FF, "reserved bits of GROUP_TABLE_HI");
    write_register(REG_GROUP_COUNT, 32'hFFFF_FFFF);
    expect_register(REG_GROUP_COUNT, 32'h0000_FFFF, "reserved bits of GROUP_COUNT");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0000_001E, "reserved bits of IRQ_ENABLE");
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_TABLE_IMAGE_LO, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_IMAGE_LO, 32'hFFFF_FFC0, "reserved bits of TABLE_IMAGE_LO");
    write_register(REG_TABLE_IMAGE_HI, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_IMAGE_HI, 32'h0000_00FF, "reserved bits of TABLE_IMAGE_HI");
    write_register(REG_SPILL_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_SPILL_BASE_LO, 32'hFFFF_FFFF, "SPILL_BASE_LO");
    expect_register(REG_COMMAND, 32'h0, "COMMAND");
    expect_register(REG_STATUS, 32'h0, "STATUS after reset");

    // check unmapped addresses and sizes
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0, '0, 3'b010, "unmapped read");
      expect_error(unmapped[i], 1'b1, 32'hFFFF_FFFF, 3'b010, "unmapped write");
    end
    write_register(REG_GROUP_COUNT, 32'h1234);
    expect_error(REG_GROUP_COUNT, 1'b1, 32'h0000_4321, 3'b001, "halfword write");
    expect_error(REG_GROUP_COUNT, 1'b1, 32'h0000_0021, 3'b000, "byte write");
    expect_error(REG_GROUP_COUNT, 1'b0, '0, 3'b000, "byte read");
    expect_error(REG_GROUP_COUNT, 1'b0, '0, 3'b001, "halfword read");
    expect_register(REG_GROUP_COUNT, 32'h1234, "GROUP_COUNT after writes of other sizes");
    expect_register(32'hA000_0020, 32'h1234, "GROUP_COUNT at an alias above bit 12");

    // fill the histogram with noise, which START_PARSE must clear
    load_case("small");
    clear_memory();
    foreach (noise[k]) noise[k] = 16'($urandom);
    write_histogram(noise);
    foreach (ans_table[k]) ans_table[k] = table_expected[k];
    write_tables();
    check_tables("tables before the pass");

    // access the macros while busy
    program_case();
    write_register(REG_IRQ_ENABLE, STATUS_PARSE_DONE);
    write_register(REG_COMMAND, START_PARSE);
    expect_register(REG_STATUS, STATUS_BUSY, "STATUS while the first pass waits for input");
    expect_error(REG_HISTOGRAM + 4 * 77, 1'b0, '0, 3'b010, "histogram read while busy");
    expect_error(REG_HISTOGRAM + 4 * 77, 1'b1, 32'h1234, 3'b010, "histogram write while busy");
    expect_error(REG_ANS_TABLE + 4 * 300, 1'b0, '0, 3'b010, "table read while busy");
    expect_error(REG_ANS_TABLE + 4 * 300, 1'b1, 32'h0FFF_0FFF, 3'b010, "table write while busy");
    write_register(REG_COMMAND, START_PARSE);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_COMMAND_ERROR, "START_PARSE while busy");
    write_register(REG_STATUS, STATUS_COMMAND_ERROR);
    write_register(REG_COMMAND, START_CODE);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_COMMAND_ERROR, "START_CODE while busy");
    if (irq !== 1'b0)
      fail("irq is high for COMMAND_ERROR without its enable");

    // finish the pass and check the status bits and enables
    u_stream.clear_counts();
    u_stream.load_case();
    wait_irq(longint'(20000 + 12 * residual_total), "first pass");
    if (u_stream.taken != beat_count)
      fail($sformatf("first pass: %0d beats taken, the case has %0d", u_stream.taken, beat_count));
    expect_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_COMMAND_ERROR, "STATUS after the pass");
    write_register(REG_STATUS, 32'h0);
    write_register(REG_STATUS, STATUS_BUSY);
    expect_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_COMMAND_ERROR, "STATUS after writes of 0");
    write_register(REG_IRQ_ENABLE, STATUS_PARSE_DONE | STATUS_COMMAND_ERROR);
    write_register(REG_STATUS, STATUS_PARSE_DONE);
    repeat (20) @(posedge fab_clk);
    if (irq !== 1'b1)
      fail("irq fell while COMMAND_ERROR and its enable are set");
    write_register(REG_IRQ_ENABLE, STATUS_PARSE_DONE);
    wait_irq_low("COMMAND_ERROR without its enable");
    write_register(REG_IRQ_ENABLE, STATUS_PARSE_DONE | STATUS_COMMAND_ERROR);
    wait_irq(200, "COMMAND_ERROR enabled again");
    write_register(REG_STATUS, STATUS_COMMAND_ERROR);
    wait_irq_low("COMMAND_ERROR cleared");
    expect_register(REG_STATUS, 32'h0, "STATUS after clearing");
    expect_register(REG_TOKEN_TOTAL, token_total, "TOKEN_TOTAL");
    check_histogram("first pass after busy accesses");
    check_tables("tables after busy accesses");

    // both start bits start nothing
    write_register(REG_COMMAND, START_PARSE | START_CODE);
    expect_register(REG_STATUS, STATUS_COMMAND_ERROR, "both start bits");
    write_register(REG_STATUS, STATUS_COMMAND_ERROR);

    // run the second pass, answering one image burst with SLVERR; the load goes on and the
    // pass ends with AXI_ERROR, its streams undefined
    write_firmware_tables("small first pass", 1'b1);
    write_stream_ends();
    load_expected("memory_pass1.hex");
    compare_memory("first pass");
    write_register(REG_IRQ_ENABLE, 32'h1E);
    u_memory.inject_read_error({image_base[39:6], 6'b0} + 40'h40 * 200);
    watch_image_load();
    write_register(REG_COMMAND, START_CODE);
    expect_error(REG_ANS_TABLE, 1'b0, '0, 3'b010, "table read in the second pass");
    wait_irq(longint'(40000 + 12 * token_total), "second pass with an image read error");
    if (u_memory.read_errors != 1)
      fail("no image burst was answered with SLVERR");

    // The interrupt comes with AXI_ERROR, whose enable is set, while the load still runs, so
    // wait for CODE_DONE before the status is checked.
    read_register(REG_STATUS, status);
    if (!status[3])
      fail($sformatf("second pass with an image read error: interrupt with STATUS %h", status));
    wait_status(STATUS_CODE_DONE, longint'(40000 + 12 * token_total), "second pass with an image read error");
    $display("second pass with an image read error: STATUS %h at the interrupt, CODE_DONE by core cycle %0d",
             status, core_cycle);
    clear_status(STATUS_CODE_DONE | STATUS_AXI_ERROR, "second pass with an image read error");
    check_image_load("second pass with an image read error");
    load_expected("memory_pass1.hex");
    for (int i = 0; i < MEMORY_WORDS; i++)
      memory_words[i] = expected_words[i];

    // access registers while the tables load; the new image base acts from the next pass only
    watch_image_load();
    write_register(REG_COMMAND, START_CODE);
    while (image_bursts < 8)
      @(posedge fab_clk);
    expect_register(REG_STATUS, STATUS_BUSY, "STATUS while the tables load");
    expect_error(REG_HISTOGRAM + 4 * 130, 1'b1, 32'h55, 3'b010, "histogram write while the tables load");
    expect_error(REG_ANS_TABLE + 4 * 200, 1'b0, '0, 3'b010, "table read while the tables load");
    expect_register(REG_TABLE_IMAGE_LO, {image_base[31:6], 6'b0}, "TABLE_IMAGE_LO while the tables load");
    write_image_base(image_base - 40'h2_0000);
    expect_register(REG_TABLE_IMAGE_LO, {image_base[31:6], 6'b0} - 32'h2_0000,
                    "TABLE_IMAGE_LO written while the tables load");
    if (image_beats >= IMAGE_BEATS)
      fail("the table load ended before the register accesses");
    wait_irq(longint'(40000 + 12 * token_total), "second pass");
    clear_status(STATUS_CODE_DONE, "second pass");
    check_image_load("second pass");
    load_expected("memory.hex");
    compare_memory("second pass");
    check_streams();

    // move the image to the new base and clear the old one
    for (int n = 0; n < IMAGE_BEATS; n++)
      memory_words[image_index() + n] = '0;
    image_base -= 40'h2_0000;
    write_image();
    second_pass("second pass from the moved image", 1'b0);
    image_base += 40'h2_0000;

    // answer one write burst with SLVERR; the pass still ends
    write_register(REG_IRQ_ENABLE, STATUS_PARSE_DONE);
    u_memory.inject_errors(u_memory.write_bursts + 2, -1);
    start_first_pass();
    wait_irq(longint'(20000 + 12 * residual_total), "first pass with a write error");
    expect_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_AXI_ERROR, "first pass with a write error");
    if (u_memory.write_errors != 1)
      fail("no write burst was answered with SLVERR");
    write_register(REG_STATUS, STATUS_PARSE_DONE | STATUS_AXI_ERROR);
    wait_irq_low("first pass with a write error");

    // answer one read burst with SLVERR, then abort the pass
    write_register(REG_IRQ_ENABLE, STATUS_AXI_ERROR);
    u_memory.inject_errors(-1, u_memory.read_bursts + 1);
    write_register(REG_COMMAND, START_CODE);
    wait_irq(longint'(20000 + 12 * token_total), "second pass with a read error");
    read_register(REG_STATUS, status);
    if (!status[3])
      fail($sformatf("second pass with a read error: STATUS %h", status));
    core_reset_with_access("core reset after a read error");
    u_memory.inject_errors(-1, -1);
    run_edge_tables();
  endtask

  // Main

  initial begin
    string test;
    realtime limit;
    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    $display("run %s", test);
    limit = 500_000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run %s passed %0.0f ns", test, limit));
      end
    join_none

    // apply both resets, except for the run that starts from random traffic
    if (test != "reset_both") begin
      repeat (8) @(posedge core_clk);
      monitor_enabled = 1'b1;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      set_core_reset(1'b1);
      set_fab_reset(1'b1);
      repeat (20) @(posedge core_clk);
    end

    case (test)
      "workload": run_workload();
      "worst": run_worst();
      "groups": begin
        run_groups();
        run_empty_last();
      end
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_both": run_reset_both();
      "bridge_reset": run_bridge_reset();
      "saturate": run_saturate();
      "firmware": begin
        run_firmware();
        core_reset_with_access("core reset before the passes of no group");
        run_empty_pass();
      end
      "sweep": run_sweep();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test));
    endcase
    // +figures_only prints a missed goal without failing the run, which leaves the figure to the
    // goals of sign-off and to the rate check of make sim; the workload run is given it.
    if (figure_miss != "") begin
      if ($test$plusargs("figures_only"))
        $display("figure goal not judged in this run (+figures_only): %s", figure_miss);
      else
        fail(figure_miss);
    end
    repeat (10) @(posedge core_clk);
    $display("run %s ended at %0.0f ns, core cycle %0d, ring checked in %0d fabric cycles", test,
             $realtime, core_cycle, u_monitor.ring_checks);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
