// Register path and ring unit testbench

`timescale 1ns / 1ps

module system_regs_tb;

    localparam int LANES = 4;
    localparam logic [31:0] CAPABILITY = 32'hAE01_0804;

    // clocks
    real core_period = 1.0;
    real fab_period  = 2.0;
    logic core_clk = 0;
    logic fab_clk  = 0;
    logic core_rst_n = 0;
    logic fab_rst_n  = 0;

    initial begin
        void'($value$plusargs("core_period=%f", core_period));
        void'($value$plusargs("fab_period=%f", fab_period));
        forever #(core_period / 2) core_clk = !core_clk;
    end

    initial begin
        #0.37;
        forever #(fab_period / 2) fab_clk = !fab_clk;
    end

    // AHB master signals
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

    // core unit stand-ins
    logic        parse_busy = 0;
    logic        parse_done = 0;
    logic        code_done = 0;
    logic        axi_error = 0;
    logic        hist_busy = 0;
    logic [31:0] token_total = 32'h1234_5678;
    logic        stat_slots_full = 0;
    logic        stat_token = 0;
    logic        fw_hist_ack = 0;
    logic [15:0] fw_hist_rdata = 0;
    logic        fw_table_ack = 0;
    logic [31:0] fw_table_rdata = 0;

    // design under test
    logic        core_reset;
    logic        core_ready;
    logic        fab_reset;
    logic        fab_ready;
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
    logic        parse_start;
    logic        code_start;
    logic        keep_counts;
    logic [39:0] spill_base;
    logic [39:0] group_table_base;
    logic [15:0] group_count;
    logic        fw_hist_req;
    logic        fw_hist_write;
    logic [8:0]  fw_hist_index;
    logic [15:0] fw_hist_wdata;
    logic        fw_table_req;
    logic        fw_table_write;
    logic [8:0]  fw_table_index;
    logic [31:0] fw_table_wdata;
    logic [4:1]  irq_status;

    reset_tree u_core_reset_tree (.clk(core_clk), .rst_n(core_rst_n), .reset(core_reset), .ready(core_ready));
    reset_tree u_fab_reset_tree (.clk(fab_clk), .rst_n(fab_rst_n), .reset(fab_reset), .ready(fab_ready));

    ahb_regs #(.LANES(LANES)) u_ahb_regs (
        .fab_clk, .fab_rst_n,
        .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite), .ahb_hsize(hsize),
        .ahb_hwdata(hwdata), .ahb_hready(hreadyout), .ahb_hreadyout(hreadyout), .ahb_hresp(hresp),
        .ahb_hrdata(hrdata), .irq,
        .access_valid, .access_write, .access_addr, .access_wdata, .access_done, .access_error, .access_rdata,
        .irq_status_fab
    );

    reg_bridge u_reg_bridge (
        .fab_clk, .fab_reset, .fab_ready,
        .access_valid, .access_write, .access_addr, .access_wdata, .access_done, .access_error, .access_rdata,
        .irq_status_fab,
        .core_clk, .core_reset, .core_ready,
        .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error, .irq_status
    );

    core_regs u_core_regs (
        .core_clk, .reset(core_reset),
        .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
        .parse_start, .code_start, .keep_counts, .spill_base, .group_table_base, .group_count,
        .parse_busy, .parse_done, .code_done, .axi_error, .hist_busy, .token_total, .stat_slots_full, .stat_token,
        .fw_hist_req, .fw_hist_write, .fw_hist_index, .fw_hist_wdata, .fw_hist_ack, .fw_hist_rdata,
        .fw_table_req, .fw_table_write, .fw_table_index, .fw_table_wdata, .fw_table_ack, .fw_table_rdata,
        .irq_status
    );

    ring_pipe u_ring_pipe (
        .fab_clk, .fab_rst_n, .ring_w_data, .ring_w_valid, .ring_e_data, .ring_e_valid
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // count core events
    int parse_starts = 0;
    int code_starts = 0;
    int core_edge = 0;
    int parse_start_edge = 0;
    always @(posedge core_clk) begin
        core_edge++;
        if (parse_start === 1) begin
            parse_starts++;
            parse_start_edge = core_edge;
        end
        if (code_start === 1) begin
            code_starts++;
        end
    end

    // answer the histogram and table windows after a short random wait
    logic [15:0] hist_memory [512];
    logic [31:0] table_memory [512];
    int window_accesses = 0;
    initial begin
        forever begin
            @(posedge core_clk);
            #0.1;
            fw_hist_ack = 0;
            fw_table_ack = 0;
            if (fw_hist_req || fw_table_req) begin
                repeat ($urandom_range(3)) @(posedge core_clk);
                #0.1;
                window_accesses++;
                if (fw_hist_req) begin
                    if (fw_hist_write) hist_memory[fw_hist_index] = fw_hist_wdata;
                    fw_hist_rdata = hist_memory[fw_hist_index];
                    fw_hist_ack = 1;
                end else begin
                    if (fw_table_write) table_memory[fw_table_index] = fw_table_wdata;
                    fw_table_rdata = table_memory[fw_table_index] | 32'hF000_E000;
                    fw_table_ack = 1;
                end
            end
        end
    end

    // check the AHB response rules in every fabric cycle
    logic previous_hreadyout = 1;
    logic previous_hresp = 0;
    logic previous_fab_rst_n = 1;
    always @(posedge fab_clk) begin
        if (previous_fab_rst_n == 0 && fab_rst_n == 0 && (hreadyout !== 1 || hresp !== 0)) begin
            fail("AHB slave not idle during fabric reset");
        end
        if (fab_rst_n && previous_fab_rst_n && hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) begin
            fail("ERROR response without its first cycle");
        end
        if (fab_rst_n && previous_fab_rst_n && previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) begin
            fail("ERROR response without its second cycle");
        end
        previous_hreadyout = hreadyout;
        previous_hresp = hresp;
        previous_fab_rst_n = fab_rst_n;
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

    task automatic read_value(input logic [31:0] address, output logic [31:0] value);
        int status;
        int wait_cycles;
        ahb_access(0, address, 0, 3'b010, status, value, wait_cycles);
        if (status != 0) fail($sformatf("read %h: status %0d", address, status));
    endtask

    task automatic reset_both();
        core_rst_n = 0;
        fab_rst_n = 0;
        repeat (24) @(posedge core_clk);
        #0.1;
        core_rst_n = 1;
        @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1;
        repeat (12) @(posedge fab_clk);
        #0.2;
    endtask

    task automatic pulse_core(ref logic signal_to_pulse);
        @(posedge core_clk);
        #0.1;
        signal_to_pulse = 1;
        @(posedge core_clk);
        #0.1;
        signal_to_pulse = 0;
    endtask

    // check register reads and writes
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
        ahb_write(32'h00C, 32'hFFFF_FFFF, 0);
        ahb_read(32'h00C, 32'h0000_001E, 0);
        ahb_write(32'h00C, 0, 0);
        ahb_write(32'h010, 32'hDEAD_BEEF, 0);
        ahb_write(32'h014, 32'hFFFF_FFA5, 0);
        ahb_write(32'h018, 32'h0123_4567, 0);
        ahb_write(32'h01C, 32'h0000_015A, 0);
        ahb_write(32'h020, 32'hABCD_0042, 0);
        ahb_read(32'h010, 32'hDEAD_BEEF, 0);
        ahb_read(32'h014, 32'h0000_00A5, 0);
        ahb_read(32'h018, 32'h0123_4567, 0);
        ahb_read(32'h01C, 32'h0000_005A, 0);
        ahb_read(32'h020, 32'h0000_0042, 0);
        if (spill_base !== 40'hA5_DEAD_BEEF) fail($sformatf("spill_base %h", spill_base));
        if (group_table_base !== 40'h5A_0123_4567) fail($sformatf("group_table_base %h", group_table_base));
        if (group_count !== 16'h0042) fail($sformatf("group_count %h", group_count));
        ahb_write(32'h024, 32'hFFFF_FFFF, 0);
        ahb_read(32'h024, 32'h1234_5678, 0);
        token_total = 32'h0BAD_F00D;
        ahb_read(32'h024, 32'h0BAD_F00D, 0);
        ahb_read(32'h028, 0, 0);
        ahb_read(32'h02C, 0, 0);
        ahb_read(32'h030, 0, 0);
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
        ahb_read(32'h0, CAPABILITY, 0);
    endtask

    // check the histogram and table windows
    task automatic test_windows();
        int accesses_before;
        $display("test windows");
        for (int i = 0; i < 6; i++) begin
            int index = $urandom_range(511);
            logic [31:0] data = $urandom;
            ahb_write(32'h800 + 4 * index, data, 0);
            if (hist_memory[index] !== data[15:0]) fail("histogram write");
            ahb_read(32'h800 + 4 * index, {16'd0, data[15:0]}, 0);
            ahb_write(32'h1000 + 4 * index, data, 0);
            if (table_memory[index] !== (data & 32'h0FFF_1FFF)) fail("table write not masked");
            ahb_read(32'h1000 + 4 * index, data & 32'h0FFF_1FFF, 0);
        end
        ahb_write(32'h800, 32'h1111, 0);
        ahb_write(32'hFFC, 32'h2222, 0);
        ahb_write(32'h1000, 32'h3333, 0);
        ahb_write(32'h17FC, 32'h4444, 0);
        ahb_read(32'h800, 32'h1111, 0);
        ahb_read(32'hFFC, 32'h2222, 0);
        ahb_read(32'h1000, 32'h1333, 0);
        ahb_read(32'h17FC, 32'h0444, 0);

        // refuse window access while a unit is busy
        accesses_before = window_accesses;
        hist_busy = 1;
        ahb_read(32'h800, 0, 1);
        ahb_write(32'h1000, 32'h5555, 1);
        hist_busy = 0;
        parse_busy = 1;
        ahb_read(32'h800, 0, 1);
        parse_busy = 0;
        if (window_accesses != accesses_before) fail("window accessed while busy");
        ahb_read(32'h1000, 32'h1333, 0);
    endtask

    // check commands, status and interrupt
    task automatic test_commands();
        logic [31:0] value;
        int done_edge;
        int starts;
        $display("test commands, status and interrupt");
        ahb_write(32'h00C, 32'h1E, 0);
        starts = parse_starts;
        ahb_write(32'h004, 32'h5, 0);
        if (parse_starts != starts + 1) fail("START_PARSE gave no single pulse");
        if (keep_counts !== 1) fail("KEEP_COUNTS not taken");
        ahb_read(32'h008, 32'h1, 0);
        ahb_read(32'h800, 0, 1);
        ahb_write(32'h004, 32'h2, 0);
        if (code_starts != 0) fail("START_CODE taken while busy");
        ahb_read(32'h008, 32'h11, 0);
        repeat (4) @(posedge fab_clk);
        if (!irq) fail("no irq for COMMAND_ERROR");
        ahb_write(32'h008, 32'h10, 0);
        repeat (8) @(posedge fab_clk);
        if (irq) fail("irq stays after W1C");
        ahb_read(32'h008, 32'h1, 0);
        pulse_core(parse_done);
        done_edge = core_edge;
        ahb_read(32'h008, 32'h2, 0);
        read_value(32'h028, value);
        if (value != done_edge - parse_start_edge + 1) fail($sformatf("PASS_CYCLES %0d, expected %0d", value, done_edge - parse_start_edge + 1));
        repeat (4) @(posedge fab_clk);
        if (!irq) fail("no irq for PARSE_DONE");

        // clear with a write that also has unused bits set
        ahb_write(32'h008, 32'hFFFF_FFFD, 0);
        ahb_read(32'h008, 32'h2, 0);
        ahb_write(32'h008, 32'h2, 0);
        ahb_read(32'h008, 32'h0, 0);

        // both start bits
        starts = parse_starts;
        ahb_write(32'h004, 32'h3, 0);
        ahb_read(32'h008, 32'h10, 0);
        if (parse_starts != starts || code_starts != 0) fail("start with both bits");
        ahb_write(32'h008, 32'h10, 0);

        // second pass with full-slot statistics
        ahb_write(32'h004, 32'h2, 0);
        if (code_starts != 1) fail("START_CODE gave no single pulse");
        ahb_write(32'h004, 32'h1, 0);
        ahb_read(32'h008, 32'h11, 0);
        ahb_write(32'h008, 32'h10, 0);
        for (int i = 0; i < 20; i++) begin
            @(posedge core_clk);
            #0.1;
            stat_slots_full = i % 3 != 0;
            stat_token = i % 4 != 0;
        end
        @(posedge core_clk);
        #0.1;
        stat_slots_full = 0;
        stat_token = 0;
        pulse_core(code_done);
        ahb_read(32'h008, 32'h4, 0);
        ahb_read(32'h02C, 13, 0);
        ahb_read(32'h030, 10, 0);
        pulse_core(axi_error);
        ahb_read(32'h008, 32'h0C, 0);
        ahb_write(32'h008, 32'h0C, 0);
        ahb_read(32'h008, 32'h00, 0);

        // interrupt enable per bit
        ahb_write(32'h00C, 32'h04, 0);
        pulse_core(parse_done);
        repeat (6) @(posedge fab_clk);
        if (irq) fail("irq without enable");
        ahb_write(32'h00C, 32'h02, 0);
        repeat (6) @(posedge fab_clk);
        if (!irq) fail("irq with enable");
        ahb_write(32'h008, 32'h02, 0);
        ahb_write(32'h00C, 32'h00, 0);
    endtask

    // check the ring latency and its reset
    logic [576:0] ring_history [3];
    int ring_checked = 0;
    always @(posedge fab_clk) begin
        if (fab_rst_n && previous_ring_rst_n[0] && previous_ring_rst_n[1]) begin
            if ({ring_e_valid, ring_e_data} !== ring_history[1]) fail("ring output differs from the input two cycles before");
            ring_checked++;
        end
        if (!previous_ring_rst_n[0] && (ring_e_valid !== 0 || ring_e_data !== 0)) fail("ring not cleared in reset");
        ring_history[1] = ring_history[0];
        ring_history[0] = fab_rst_n ? {ring_w_valid, ring_w_data} : '0;
        previous_ring_rst_n = {previous_ring_rst_n[0], fab_rst_n};
        #0.2;
        ring_w_valid = $urandom_range(1);
        for (int i = 0; i < 18; i++) ring_w_data[32 * i +: 32] = $urandom;
    end
    logic [1:0] previous_ring_rst_n = 0;

    int cut_outcomes [2][3];

    // apply one reset at an offset into a bridged write and check the outcome
    task automatic test_cut(input bit core_side, input int offset);
        int status;
        logic [31:0] value;
        int wait_cycles;
        int starts;
        int core_reset_cycles;
        starts = parse_starts;
        ahb_write(32'h00C, 32'h1E, 0);
        ahb_write(32'h020, 32'h0000_0007, 0);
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
            // a write cut by a core reset ends with ERROR unless it finished first
            if (status == 0 && parse_starts != starts + 1) fail($sformatf("core cut %0d: OKAY without the start", offset));
            if (status == 2) fail($sformatf("core cut %0d: no response", offset));
            // access in the first cycle after the reset, then until the core is ready
            core_reset_cycles = 0;
            do begin
                ahb_access(0, 32'h020, 0, 3'b010, status, value, wait_cycles);
                core_reset_cycles++;
            end while (status == 1 && core_reset_cycles < 10);
            if (status != 0 || value !== 0) fail($sformatf("core cut %0d: GROUP_COUNT %h status %0d after reset", offset, value, status));
            ahb_read(32'h008, 32'h0, 0);
            ahb_read(32'h00C, 32'h0, 0);
        end else begin
            // a write cut by a fabric reset reaches the core once or not at all
            if (parse_starts > starts + 1) fail($sformatf("fabric cut %0d: start replayed", offset));
            ahb_read(32'h020, 32'h0000_0007, 0);
            repeat (30) @(posedge core_clk);
            if (parse_starts > starts + 1) fail($sformatf("fabric cut %0d: start replayed late", offset));
            if (parse_starts == starts + 1) begin
                ahb_read(32'h008, 32'h1, 0);
                pulse_core(parse_done);
                repeat (8) @(posedge fab_clk);
                if (!irq) fail("no irq after a fabric reset");
                ahb_write(32'h008, 32'h02, 0);
            end
        end
        ahb_write(32'h020, 32'h0000_0000, 0);
    endtask

    // run accesses back to back, each address phase in the previous data phase
    task automatic ahb_pipelined(input logic [31:0] addresses [], input logic writes [],
                                 input logic [31:0] write_data [], output logic [31:0] read_data [],
                                 output int statuses []);
        int count = addresses.size();
        int issued = 0;
        int completed = 0;
        bit in_data_phase = 0;
        read_data = new[count];
        statuses = new[count];
        hsel = 1;
        haddr = addresses[0];
        htrans = 2'b10;
        hwrite = writes[0];
        hsize = 3'b010;
        while (completed < count) begin
            @(posedge fab_clk);
            if (hreadyout) begin
                if (in_data_phase) begin
                    read_data[completed] = hrdata;
                    statuses[completed] = hresp ? 1 : 0;
                    completed++;
                end
                in_data_phase = issued < count;
                if (issued < count) issued++;
                #0.2;
                if (in_data_phase) hwdata = write_data[issued - 1];
                if (issued < count) begin
                    haddr = addresses[issued];
                    hwrite = writes[issued];
                end else begin
                    hsel = 0;
                    htrans = 2'b00;
                end
            end
        end
        #0.2;
    endtask

    // check back-to-back accesses
    task automatic test_pipelined();
        logic [31:0] addresses [] = '{32'h020, 32'h020, 32'h00C, 32'h020, 32'h000, 32'h00C, 32'h034, 32'h020, 32'h000, 32'h000};
        logic writes [] = '{1, 0, 1, 1, 0, 0, 0, 0, 1, 0};
        logic [31:0] write_data [] = '{32'h11, 0, 32'h06, 32'h22, 0, 0, 0, 0, 32'h99, 0};
        logic [31:0] expect_data [] = '{0, 32'h11, 0, 0, CAPABILITY, 32'h06, 0, 32'h22, 0, CAPABILITY};
        int expect_status [] = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0};
        logic [31:0] read_data [];
        int statuses [];
        $display("test back-to-back accesses");
        for (int round = 0; round < 4; round++) begin
            ahb_pipelined(addresses, writes, write_data, read_data, statuses);
            for (int i = 0; i < addresses.size(); i++) begin
                if (statuses[i] != expect_status[i]) fail($sformatf("back-to-back %0d: status %0d", i, statuses[i]));
                else if (!writes[i] && statuses[i] == 0 && read_data[i] !== expect_data[i]) begin
                    fail($sformatf("back-to-back %0d: read %h, expected %h", i, read_data[i], expect_data[i]));
                end
            end
        end
        ahb_write(32'h00C, 0, 0);
        ahb_write(32'h020, 0, 0);
    endtask

    // check that a core reset alone leaves the fabric side working
    task automatic test_core_reset_idle();
        int status;
        logic [31:0] value;
        int wait_cycles;
        $display("test accesses while the core is in reset");
        ahb_write(32'h020, 32'h0000_0009, 0);
        core_rst_n = 0;
        repeat (8) @(posedge core_clk);
        ahb_read(32'h020, 0, 1);
        ahb_write(32'h020, 32'h0000_0005, 1);
        ahb_read(32'h0, CAPABILITY, 0);
        repeat (20) @(posedge core_clk);
        #0.1;
        core_rst_n = 1;
        ahb_access(0, 32'h020, 0, 3'b010, status, value, wait_cycles);
        while (status == 1) ahb_access(0, 32'h020, 0, 3'b010, status, value, wait_cycles);
        if (status != 0 || value !== 0) fail("GROUP_COUNT not reset by the core reset");
    endtask

    // check that the first access after a fabric reset is taken
    task automatic test_fabric_first_cycle();
        int status;
        logic [31:0] value;
        int wait_cycles;
        $display("test access in the first cycle after a fabric reset");
        ahb_write(32'h020, 32'h0000_0033, 0);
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
        @(posedge fab_clk);
        #0.2;
        fab_rst_n = 0;
        repeat (10) @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1;
        ahb_write(32'h020, 32'h0000_0044, 0);
        ahb_read(32'h020, 32'h0000_0044, 0);
        ahb_write(32'h020, 32'h0000_0000, 0);
    endtask

    // run the tests
    initial begin
        $display("system_regs_tb: core %0.3f ns, fabric %0.3f ns", core_period, fab_period);
        reset_both();
        test_registers();
        test_errors();
        test_windows();
        test_commands();
        test_pipelined();
        test_core_reset_idle();
        test_fabric_first_cycle();
        $display("test fabric reset in each cycle of a bridged write");
        for (int offset = 0; offset < 16; offset++) begin
            test_cut(0, offset);
            // finish a pass that the write may have started
            if (u_core_regs.busy) begin
                pulse_core(parse_done);
                ahb_write(32'h008, 32'h1E, 0);
            end
        end
        $display("test core reset in each cycle of a bridged write");
        for (int offset = 0; offset < 30; offset++) begin
            test_cut(1, offset);
        end
        $display("fabric cuts: %0d OKAY, %0d ERROR, %0d cut; core cuts: %0d OKAY, %0d ERROR",
                 cut_outcomes[0][0], cut_outcomes[0][1], cut_outcomes[0][2], cut_outcomes[1][0], cut_outcomes[1][1]);
        if (cut_outcomes[0][2] == 0 || cut_outcomes[1][1] == 0 || cut_outcomes[1][0] == 0) fail("reset offsets missed the transfer");
        if (ring_checked < 100) fail($sformatf("ring checked only %0d cycles", ring_checked));
        $display("ring cycles checked: %0d, window accesses: %0d", ring_checked, window_accesses);
        if (errors == 0) $display("PASS system_regs_tb");
        else $display("FAIL system_regs_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #200us;
        $display("FAIL system_regs_tb: watchdog");
        $finish;
    end

endmodule
