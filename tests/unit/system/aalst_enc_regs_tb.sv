// Register path testbench at the top level

`timescale 1ns / 1ps

module aalst_enc_regs_tb;

    localparam int LANES = 3;
    localparam logic [31:0] CAPABILITY = {16'hAE01, 8'h08, 4'h0, 4'(LANES)};

    // clocks and resets
    real core_period = 1.0;
    real fab_period  = 2.0;
    logic core_clk = 0;
    logic fab_clk  = 0;
    logic core_rst_n = 0;
    logic fab_rst_n  = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
        void'($value$plusargs("fab_period=%f", fab_period));
        forever #(core_period / 2) core_clk = !core_clk;
    end

    initial begin
        #0.37;
        forever #(fab_period / 2) fab_clk = !fab_clk;
    end

    // AHB master
    logic        hsel = 0;
    logic [31:0] haddr = 0;
    logic [1:0]  htrans = 0;
    logic        hwrite = 0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = 0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;

    // ring
    logic [575:0] ring_w_data = 0;
    logic         ring_w_valid = 0;
    logic [575:0] ring_e_data;
    logic         ring_e_valid;

    // idle stream and memory ports
    logic         s_axis_tready;
    logic         m_axi_awvalid;
    logic [39:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic [2:0]   m_axi_awsize;
    logic [1:0]   m_axi_awburst;
    logic         m_axi_wvalid;
    logic [127:0] m_axi_wdata;
    logic [15:0]  m_axi_wstrb;
    logic         m_axi_wlast;
    logic         m_axi_bready;
    logic         m_axi_arvalid;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_rready;
    logic [43:0]  scan_out;

    aalst_enc #(.LANES(LANES)) dut (
        .s_axis_tvalid(1'b0), .s_axis_tready, .s_axis_tdata(64'd0), .s_axis_tkeep(8'd0), .s_axis_tlast(1'b0),
        .m_axi_awvalid, .m_axi_awready(1'b0), .m_axi_awaddr, .m_axi_awlen, .m_axi_awsize, .m_axi_awburst,
        .m_axi_wvalid, .m_axi_wready(1'b0), .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast,
        .m_axi_bvalid(1'b0), .m_axi_bready, .m_axi_bresp(2'b00),
        .m_axi_arvalid, .m_axi_arready(1'b0), .m_axi_araddr, .m_axi_arlen, .m_axi_arsize, .m_axi_arburst,
        .m_axi_rvalid(1'b0), .m_axi_rready, .m_axi_rdata(128'd0), .m_axi_rresp(2'b00), .m_axi_rlast(1'b0),
        .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite), .ahb_hsize(hsize),
        .ahb_hburst(3'b000), .ahb_hprot(4'b0011), .ahb_hwdata(hwdata), .ahb_hready(hreadyout),
        .ahb_hreadyout(hreadyout), .ahb_hresp(hresp), .ahb_hrdata(hrdata), .irq,
        .ring_w_data, .ring_w_valid, .ring_e_data, .ring_e_valid,
        .core_clk, .core_rst_n, .fab_clk, .fab_rst_n,
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(40'd0), .scan_out
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at %0t: %s", $time, message);
    endtask

    // check the AHB response rules in every fabric cycle
    logic previous_hreadyout = 1;
    logic previous_hresp = 0;
    logic previous_fab_rst_n = 1;
    always @(posedge fab_clk) begin
        if (!previous_fab_rst_n && !fab_rst_n && (hreadyout !== 1 || hresp !== 0)) fail("AHB slave not idle during fabric reset");
        if (fab_rst_n && previous_fab_rst_n && hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) fail("ERROR response without its first cycle");
        if (fab_rst_n && previous_fab_rst_n && previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) fail("ERROR response without its second cycle");
        previous_hreadyout = hreadyout;
        previous_hresp = hresp;
        previous_fab_rst_n = fab_rst_n;
    end

    // check that the stream and memory ports stay idle
    always @(posedge core_clk) begin
        if (core_rst_n && (s_axis_tready === 1'bx || m_axi_awvalid === 1 || m_axi_wvalid === 1 || m_axi_arvalid === 1)) begin
            fail("stream or memory port active without a pass");
        end
    end

    // check the ring latency and its reset
    logic [576:0] ring_history [2];
    logic [1:0] ring_reset_history = 0;
    int ring_checked = 0;
    always @(posedge fab_clk) begin
        if (fab_rst_n && ring_reset_history == 2'b11) begin
            if ({ring_e_valid, ring_e_data} !== ring_history[1]) fail("ring output differs from the input two cycles before");
            ring_checked++;
        end
        if (!ring_reset_history[0] && (ring_e_valid !== 0 || ring_e_data !== 0)) fail("ring not cleared in reset");
        ring_history[1] = ring_history[0];
        ring_history[0] = fab_rst_n ? {ring_w_valid, ring_w_data} : '0;
        ring_reset_history = {ring_reset_history[0], fab_rst_n};
        #0.2;
        ring_w_valid = $urandom_range(1);
        for (int i = 0; i < 18; i++) ring_w_data[32 * i +: 32] = $urandom;
    end

    // drive one AHB access; status 0 OKAY, 1 ERROR, 2 cut by fabric reset
    task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, output int status, output logic [31:0] read_data,
                              output int wait_cycles);
        status = 2;
        read_data = 'x;
        wait_cycles = 0;
        hsel = 1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        do begin
            @(posedge fab_clk);
        end while (!hreadyout && fab_rst_n);
        #0.2;
        hsel = 0;
        htrans = 2'b00;
        hwdata = data;
        if (!fab_rst_n) return;
        forever begin
            @(posedge fab_clk);
            if (!fab_rst_n) break;
            if (hreadyout) begin
                status = hresp ? 1 : 0;
                read_data = hrdata;
                break;
            end
            wait_cycles++;
        end
        #0.2;
    endtask

    task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, input int expect_status);
        int status;
        logic [31:0] read_data;
        int wait_cycles;
        ahb_access(1, address, data, 3'b010, status, read_data, wait_cycles);
        if (status != expect_status) fail($sformatf("write %h: status %0d, expected %0d", address, status, expect_status));
    endtask

    task automatic ahb_read(input logic [31:0] address, input logic [31:0] expect_data, input int expect_status);
        int status;
        logic [31:0] read_data;
        int wait_cycles;
        ahb_access(0, address, 0, 3'b010, status, read_data, wait_cycles);
        if (status != expect_status) fail($sformatf("read %h: status %0d, expected %0d", address, status, expect_status));
        else if (status == 0 && read_data !== expect_data) fail($sformatf("read %h: %h, expected %h", address, read_data, expect_data));
    endtask

    // read until the core answers after its reset
    task automatic read_after_core_reset(input logic [31:0] address, output logic [31:0] value);
        int status;
        int wait_cycles;
        int attempts = 0;
        do begin
            ahb_access(0, address, 0, 3'b010, status, value, wait_cycles);
            attempts++;
        end while (status == 1 && attempts < 10);
        if (status != 0) fail($sformatf("read %h: no answer after the core reset", address));
    endtask

    task automatic core_reset_pulse();
        @(posedge core_clk);
        #0.1;
        core_rst_n = 0;
        repeat (20) @(posedge core_clk);
        #0.1;
        core_rst_n = 1;
    endtask

    // check registers and their reset values
    task automatic test_registers();
        int status;
        logic [31:0] value;
        int wait_cycles;
        $display("test registers");
        ahb_access(0, 32'h0, 0, 3'b010, status, value, wait_cycles);
        if (status != 0 || value !== CAPABILITY || wait_cycles != 0) fail($sformatf("CAPABILITY %h status %0d wait %0d", value, status, wait_cycles));
        ahb_write(32'h0, 32'hFFFF_FFFF, 0);
        ahb_read(32'hFFFF_E000, CAPABILITY, 0);
        ahb_read(32'h004, 0, 0);
        ahb_read(32'h008, 0, 0);
        for (int address = 'h00C; address <= 'h030; address += 4) ahb_read(address, 0, 0);
        ahb_write(32'h00C, 32'hFFFF_FFFF, 0);
        ahb_write(32'h010, 32'hDEAD_BEEF, 0);
        ahb_write(32'h014, 32'hFFFF_FFA5, 0);
        ahb_write(32'h018, 32'h0123_4567, 0);
        ahb_write(32'h01C, 32'hFFFF_FF5A, 0);
        ahb_write(32'h020, 32'hABCD_0001, 0);
        ahb_write(32'h024, 32'hFFFF_FFFF, 0);
        ahb_write(32'h028, 32'hFFFF_FFFF, 0);
        ahb_read(32'h00C, 32'h0000_001E, 0);
        ahb_read(32'h010, 32'hDEAD_BEEF, 0);
        ahb_read(32'h014, 32'h0000_00A5, 0);
        ahb_read(32'h018, 32'h0123_4567, 0);
        ahb_read(32'h01C, 32'h0000_005A, 0);
        ahb_read(32'h020, 32'h0000_0001, 0);
        ahb_read(32'h024, 0, 0);
        ahb_read(32'h028, 0, 0);
        ahb_write(32'h00C, 0, 0);
    endtask

    // check ERROR responses
    task automatic test_errors();
        int status;
        logic [31:0] value;
        int wait_cycles;
        $display("test error responses");
        ahb_read(32'h034, 0, 1);
        ahb_write(32'h034, 1, 1);
        ahb_read(32'h7FC, 0, 1);
        ahb_read(32'h1800, 0, 1);
        ahb_write(32'h1FFC, 1, 1);
        ahb_access(0, 32'h0, 0, 3'b001, status, value, wait_cycles);
        if (status != 1) fail("halfword CAPABILITY read not ERROR");
        ahb_access(1, 32'h00C, 32'h1E, 3'b000, status, value, wait_cycles);
        if (status != 1) fail("byte write not ERROR");
        ahb_read(32'h00C, 0, 0);
    endtask

    // check the histogram and table windows while idle
    task automatic test_windows();
        logic [31:0] data [8];
        int index [8];
        $display("test windows");
        for (int i = 0; i < 8; i++) begin
            index[i] = 64 * i + $urandom_range(63);
            data[i] = $urandom;
            ahb_write(32'h800 + 4 * index[i], data[i], 0);
            ahb_write(32'h1000 + 4 * index[i], ~data[i], 0);
        end
        for (int i = 0; i < 8; i++) begin
            ahb_read(32'h800 + 4 * index[i], {16'd0, data[i][15:0]}, 0);
            ahb_read(32'h1000 + 4 * index[i], ~data[i] & 32'h0FFF_1FFF, 0);
        end
    endtask

    // check commands, status and interrupt; a pass of one group waits for input
    task automatic test_commands();
        logic [31:0] value;
        $display("test commands, status and interrupt");
        ahb_write(32'h020, 1, 0);
        ahb_write(32'h00C, 32'h10, 0);
        ahb_write(32'h004, 32'h3, 0);
        ahb_read(32'h008, 32'h10, 0);
        repeat (6) @(posedge fab_clk);
        if (!irq) fail("no irq for COMMAND_ERROR");
        ahb_write(32'h008, 32'hFFFF_FFEF, 0);
        ahb_read(32'h008, 32'h10, 0);
        ahb_write(32'h008, 32'h10, 0);
        repeat (8) @(posedge fab_clk);
        if (irq) fail("irq stays after W1C");
        ahb_read(32'h008, 32'h00, 0);

        ahb_write(32'h004, 32'h1, 0);
        ahb_read(32'h008, 32'h01, 0);
        ahb_read(32'h800, 0, 1);
        ahb_write(32'h1000, 0, 1);
        ahb_write(32'h004, 32'h2, 0);
        ahb_read(32'h008, 32'h11, 0);
        ahb_write(32'h008, 32'h10, 0);
        ahb_read(32'h008, 32'h01, 0);
        ahb_write(32'h00C, 0, 0);
        core_reset_pulse();
        read_after_core_reset(32'h008, value);
        if (value !== 0) fail("pass not aborted by the core reset");
    endtask

    // apply one reset at an offset into a START_PARSE write and check the outcome
    int cut_outcomes [2][3];
    task automatic test_cut(input bit core_side, input int offset);
        int status;
        logic [31:0] value;
        int wait_cycles;
        ahb_write(32'h020, 1, 0);
        fork
            ahb_access(1, 32'h004, 32'h1, 3'b010, status, value, wait_cycles);
            begin
                if (core_side) begin
                    repeat (offset) @(posedge core_clk);
                    #0.1;
                    core_rst_n = 0;
                    repeat (20 + $urandom_range(4)) @(posedge core_clk);
                    #0.1;
                    core_rst_n = 1;
                end else begin
                    repeat (offset) @(posedge fab_clk);
                    #0.2;
                    fab_rst_n = 0;
                    repeat (10 + $urandom_range(2)) @(posedge fab_clk);
                    #0.2;
                    fab_rst_n = 1;
                end
            end
        join
        cut_outcomes[core_side][status]++;
        if (core_side) begin
            // the core reset leaves every register at its reset value
            if (status == 2) fail($sformatf("core cut %0d: no response", offset));
            read_after_core_reset(32'h008, value);
            if (value !== 0) fail($sformatf("core cut %0d: STATUS %h after reset", offset, value));
            ahb_read(32'h020, 0, 0);
        end else begin
            // a start replayed after the fabric reset would be refused and set COMMAND_ERROR
            ahb_access(0, 32'h008, 0, 3'b010, status, value, wait_cycles);
            if (status != 0 || value[4] !== 0) fail($sformatf("fabric cut %0d: STATUS %h status %0d", offset, value, status));
            ahb_read(32'h020, 1, 0);
            core_reset_pulse();
            read_after_core_reset(32'h008, value);
        end
    endtask

    // check accesses while the core is in reset and in the first cycle after each reset
    task automatic test_first_cycles();
        int status;
        logic [31:0] value;
        int wait_cycles;
        $display("test accesses around each reset");
        ahb_write(32'h020, 32'h9, 0);
        @(posedge core_clk);
        #0.1;
        core_rst_n = 0;
        repeat (8) @(posedge core_clk);
        ahb_read(32'h020, 0, 1);
        ahb_write(32'h020, 32'h5, 1);
        ahb_read(32'h0, CAPABILITY, 0);
        repeat (20) @(posedge core_clk);
        #0.1;
        core_rst_n = 1;
        read_after_core_reset(32'h020, value);
        if (value !== 0) fail("GROUP_COUNT not reset by the core reset");

        ahb_write(32'h020, 32'h33, 0);
        @(posedge fab_clk);
        #0.2;
        fab_rst_n = 0;
        repeat (10) @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1;
        ahb_access(0, 32'h020, 0, 3'b010, status, value, wait_cycles);
        if (status != 0 || value !== 32'h33) fail($sformatf("first access after fabric reset: %h status %0d", value, status));
        @(posedge fab_clk);
        #0.2;
        fab_rst_n = 0;
        repeat (10) @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1;
        ahb_access(0, 32'h000, 0, 3'b010, status, value, wait_cycles);
        if (status != 0 || value !== CAPABILITY || wait_cycles != 0) fail("first CAPABILITY read after fabric reset");
        ahb_write(32'h020, 0, 0);
    endtask

    // apply a fabric reset at an offset into a histogram write; the count is old or new
    task automatic test_window_cut(input int offset);
        int status;
        logic [31:0] value;
        int wait_cycles;
        ahb_write(32'h900, 32'h1111, 0);
        fork
            ahb_access(1, 32'h900, 32'h2222, 3'b010, status, value, wait_cycles);
            begin
                repeat (offset) @(posedge fab_clk);
                #0.2;
                fab_rst_n = 0;
                repeat (10) @(posedge fab_clk);
                #0.2;
                fab_rst_n = 1;
            end
        join
        cut_outcomes[0][status]++;
        ahb_access(0, 32'h900, 0, 3'b010, status, value, wait_cycles);
        if (status != 0 || (value !== 32'h1111 && value !== 32'h2222)) fail($sformatf("window cut %0d: count %h status %0d", offset, value, status));
    endtask

    // run the tests
    initial begin
        $display("aalst_enc_regs_tb: core %0.3f ns, fabric %0.3f ns", core_period, fab_period);
        repeat (24) @(posedge core_clk);
        #0.1;
        core_rst_n = 1;
        @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1;
        repeat (12) @(posedge fab_clk);
        #0.2;
        test_registers();
        test_errors();
        test_windows();
        test_commands();
        test_first_cycles();
        $display("test fabric reset in each cycle of a bridged write");
        for (int offset = 0; offset < 14; offset++) test_cut(0, offset);
        for (int offset = 0; offset < 14; offset++) test_window_cut(offset);
        $display("test core reset in each cycle of a bridged write");
        for (int offset = 0; offset < 24; offset++) test_cut(1, offset);
        $display("fabric cuts: %0d OKAY, %0d ERROR, %0d cut; core cuts: %0d OKAY, %0d ERROR",
                 cut_outcomes[0][0], cut_outcomes[0][1], cut_outcomes[0][2], cut_outcomes[1][0], cut_outcomes[1][1]);
        if (cut_outcomes[0][2] == 0 || cut_outcomes[1][1] == 0 || cut_outcomes[1][0] == 0) fail("reset offsets missed the transfer");
        if (ring_checked < 100) fail($sformatf("ring checked only %0d cycles", ring_checked));
        $display("ring cycles checked: %0d", ring_checked);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #100us;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
