// Library and memory wrapper unit testbench

`timescale 1ns / 1ps

module system_lib_tb;

    logic clk = 0;
    always #0.5 clk = !clk;

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // reset tree
    logic rst_n = 0;
    logic reset;
    logic ready;
    reset_tree u_reset_tree (.clk(clk), .rst_n(rst_n), .reset(reset), .ready(ready));

    // synchronizer
    logic [2:0] sync_d = 0;
    logic [2:0] sync_q;
    synchronizer #(.WIDTH(3)) u_synchronizer (.clk(clk), .reset(reset), .d(sync_d), .q(sync_q));

    // clock gate
    logic gate_enable = 0;
    logic gate_scan = 0;
    logic gated_clk;
    int gated_edges = 0;
    clock_gate u_clock_gate (.clk(clk), .enable(gate_enable), .scan_en(gate_scan), .gated_clk(gated_clk));
    always @(posedge gated_clk) gated_edges++;

    // memories
    logic        ram_enable = 0;
    logic        ram_write = 0;
    logic [7:0]  ram_address = 0;
    logic [63:0] ram_write_data = 0;
    logic [63:0] ram_read_data;
    logic [63:0] table_read_data;
    logic        rf_read_enable = 0;
    logic [5:0]  rf_read_address = 0;
    logic [63:0] rf_read_data;
    logic        rf_write_enable = 0;
    logic [5:0]  rf_write_address = 0;
    logic [63:0] rf_write_mask = 0;
    logic [63:0] rf_write_data = 0;

    sram_256x64 u_ram (.clk(clk), .enable(ram_enable), .write(ram_write), .address(ram_address),
                       .write_data(ram_write_data), .read_data(ram_read_data));
    sram_128x64 u_table (.clk(clk), .enable(ram_enable), .write(ram_write), .address(ram_address[6:0]),
                         .write_data(~ram_write_data), .read_data(table_read_data));
    regfile_64x64 u_regfile (.clk(clk), .read_enable(rf_read_enable), .read_address(rf_read_address),
                             .read_data(rf_read_data), .write_enable(rf_write_enable),
                             .write_address(rf_write_address), .write_mask(rf_write_mask),
                             .write_data(rf_write_data));

    task automatic step();
        @(posedge clk);
        #0.1;
    endtask

    task automatic ram_access(input logic write, input logic [7:0] address, input logic [63:0] data);
        ram_enable = 1;
        ram_write = write;
        ram_address = address;
        ram_write_data = data;
        step();
        ram_enable = 0;
        ram_write = 0;
    endtask

    initial begin
        int edges_before;
        logic [63:0] held;
        #0.1;

        $display("test reset tree");
        step();
        step();
        if (ready !== 0) fail("ready not 0 while rst_n is low");
        repeat (4) step();
        if (reset !== 1) fail("reset not 1 after three stages");
        rst_n = 1;
        step();
        if (reset !== 1 || ready !== 0) fail("reset released after one cycle");
        step();
        if (reset !== 1 || ready !== 0) fail("reset released after two cycles");
        step();
        if (reset !== 0 || ready !== 0) fail("reset not released after three cycles");
        step();
        if (ready !== 1) fail("ready not 1 one cycle after reset falls");
        rst_n = 0;
        step();
        if (ready !== 0 || reset !== 0) fail("ready not dropped at the first reset edge");
        repeat (2) step();
        if (reset !== 1) fail("reset not raised after three stages");
        rst_n = 1;
        repeat (4) step();

        $display("test synchronizer");
        sync_d = 3'b101;
        step();
        if (sync_q !== 3'b000) fail("synchronizer passed data after one cycle");
        step();
        if (sync_q !== 3'b101) fail("synchronizer did not pass data after two cycles");
        rst_n = 0;
        repeat (4) step();
        if (sync_q !== 3'b000) fail("synchronizer not cleared by reset");
        rst_n = 1;
        repeat (4) step();

        $display("test clock gate");
        edges_before = gated_edges;
        repeat (4) step();
        if (gated_edges != edges_before) fail("gated clock ran while disabled");
        @(negedge clk);
        gate_enable = 1;
        repeat (4) step();
        if (gated_edges != edges_before + 4) fail($sformatf("gated clock gave %0d edges, expected 4", gated_edges - edges_before));
        @(negedge clk);
        gate_enable = 0;
        gate_scan = 1;
        repeat (3) step();
        if (gated_edges != edges_before + 7) fail("scan enable did not open the gate");
        gate_scan = 0;

        $display("test single-port memories");
        ram_access(1, 8'd5, 64'h0123_4567_89AB_CDEF);
        ram_access(1, 8'd6, 64'hFFFF_0000_FFFF_0000);
        ram_access(1, 8'd5, 64'h1111_2222_3333_4444);
        ram_access(0, 8'd5, 0);
        if (ram_read_data !== 64'h1111_2222_3333_4444) fail("256x64 write did not replace the word");
        if (table_read_data !== ~64'h1111_2222_3333_4444) fail("128x64 write did not replace the word");
        held = ram_read_data;
        ram_access(1, 8'd6, 64'h5);
        if (ram_read_data !== held) fail("256x64 write changed the read data");
        step();
        if (ram_read_data !== held) fail("256x64 read data not held while disabled");
        ram_access(0, 8'd6, 0);
        if (ram_read_data !== 64'h5) fail("256x64 read after write");
        ram_access(0, 8'd133, 0);
        ram_access(1, 8'd133, 64'h77);
        ram_access(0, 8'd133, 0);
        if (table_read_data !== ~64'h77) fail("128x64 address wraps at 128");
        if (ram_read_data !== 64'h77) fail("256x64 upper address");

        $display("test register file");
        rf_write_enable = 1;
        rf_write_address = 6'd9;
        rf_write_mask = '1;
        rf_write_data = 64'hAAAA_BBBB_CCCC_DDDD;
        step();
        rf_write_mask = 64'h0000_FFFF_0000_00F0;
        rf_write_data = 64'h1234_5678_9ABC_DEF0;
        rf_read_enable = 1;
        rf_read_address = 6'd9;
        step();
        if (rf_read_data !== 64'hAAAA_BBBB_CCCC_DDDD) fail("register file read in the write cycle did not give the old word");
        rf_write_enable = 0;
        step();
        if (rf_read_data !== 64'hAAAA_5678_CCCC_DDFD) fail($sformatf("masked write gave %h", rf_read_data));
        rf_read_enable = 0;
        rf_read_address = 6'd10;
        step();
        if (rf_read_data !== 64'hAAAA_5678_CCCC_DDFD) fail("register file read data not held while disabled");

        if (errors == 0) $display("PASS system_lib_tb");
        else $display("FAIL system_lib_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #10us;
        $display("FAIL system_lib_tb: watchdog");
        $finish;
    end

endmodule
