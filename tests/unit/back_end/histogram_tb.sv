// Histogram unit testbench
`timescale 1ns/1ps

module histogram_tb;
  logic        core_clk = 1'b0;
  logic        reset = 1'b1;
  logic        parse_start = 1'b0;
  logic        keep_counts = 1'b0;
  logic [1:0]  hist_valid = 2'b00;
  logic [2:0]  hist_cluster0 = 3'd0;
  logic [2:0]  hist_cluster1 = 3'd0;
  logic [5:0]  hist_token0 = 6'd0;
  logic [5:0]  hist_token1 = 6'd0;
  logic        hist_ready;
  logic        hist_busy;
  logic        fw_hist_req = 1'b0;
  logic        fw_hist_write = 1'b0;
  logic [8:0]  fw_hist_index = 9'd0;
  logic [15:0] fw_hist_wdata = 16'd0;
  logic        fw_hist_ack;
  logic [15:0] fw_hist_rdata;

  histogram dut (.scan_en(1'b0), .*);

  always #0.5 core_clk = ~core_clk;

  int expected [512];
  int errors = 0;
  int cycles = 0;
  int stall_cycles;
  int offered_cycles;
  int token_count;

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (cycles > 400000) begin
      $display("ERROR watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // step to just after the next rising edge, so that stimulus never races the clock gate
  task automatic tick();
    @(posedge core_clk);
    #0.1;
  endtask

  // run one firmware access, holding the request until the acknowledge
  task automatic firmware(input bit write, input int index, input int data, output int result);
    fw_hist_req = 1'b1;
    fw_hist_write = write;
    fw_hist_index = 9'(index);
    fw_hist_wdata = 16'(data);
    do
      tick();
    while (!fw_hist_ack);
    result = fw_hist_rdata;
    fw_hist_req = 1'b0;
    tick();
  endtask

  task automatic start(input bit keep);
    int ignored;
    parse_start = 1'b1;
    keep_counts = keep;
    tick();
    parse_start = 1'b0;
    keep_counts = 1'b0;
    if (!keep)
      foreach (expected[i])
        expected[i] = 0;
    while (hist_busy || !hist_ready)
      tick();
  endtask

  task automatic wait_idle();
    tick();
    while (hist_busy)
      tick();
  endtask

  task automatic check_all(input string name);
    int value;
    int error_base;
    error_base = errors;
    for (int index = 0; index < 512; index++) begin
      firmware(1'b0, index, 0, value);
      if (value != expected[index]) begin
        if (errors - error_base < 8)
          $display("ERROR %s: count %0d (cluster %0d token %0d) is %0d, expected %0d", name, index,
                   index / 64, index % 64, value, expected[index]);
        errors++;
      end
    end
    $display("histogram_tb: %s, 512 counts read back, %0d wrong", name, errors - error_base);
  endtask

  // choose the two tokens of one cycle
  function automatic void pick(input int mode, output int index0, output int index1, output bit two);
    two = $urandom_range(3) != 0;
    index0 = $urandom_range(511);
    index1 = $urandom_range(511);
    case (mode)
      1: begin
        index0 = index0 & ~1;
        index1 = index1 & ~1;
        two = 1'b1;
      end
      2: begin
        index1 = index0;
        two = 1'b1;
      end
      3: begin
        index0 = 64 * $urandom_range(1) + 2 * $urandom_range(3);
        index1 = 64 * $urandom_range(1) + 2 * $urandom_range(3);
      end
      4: begin
        index0 = 129 + 2 * $urandom_range(3);
        index1 = 137 - 2 * $urandom_range(3);
      end
      default: ;
    endcase
  endfunction

  // send updates, holding each until taken
  task automatic stream(input int mode, input int count, input int gap_percent);
    int index0;
    int index1;
    bit two;
    bit taken;
    stall_cycles = 0;
    offered_cycles = 0;
    token_count = 0;
    for (int step = 0; step < count; step++) begin
      while ($urandom_range(99) < gap_percent) begin
        hist_valid = 2'b00;
        tick();
      end
      pick(mode, index0, index1, two);
      hist_valid = {two, 1'b1};
      {hist_cluster0, hist_token0} = 9'(index0);
      {hist_cluster1, hist_token1} = two ? 9'(index1) : 9'($urandom_range(511));
      expected[index0]++;
      if (two)
        expected[index1]++;
      token_count += two ? 2 : 1;
      do begin
        taken = hist_ready;
        tick();
        offered_cycles++;
        if (!taken)
          stall_cycles++;
      end while (!taken);
    end
    hist_valid = 2'b00;
    foreach (expected[i])
      if (expected[i] > 65535)
        expected[i] = 65535;
    wait_idle();
  endtask

  initial begin
    int value;
    repeat (5) tick();
    reset = 1'b0;
    tick();

    $display("histogram_tb: firmware write and read of every count");
    for (int index = 0; index < 512; index++) begin
      expected[index] = (index * 7919 + 13) & 16'hFFFF;
      firmware(1'b1, index, expected[index], value);
    end
    check_all("firmware");

    $display("histogram_tb: clear, then random updates with gaps");
    start(1'b0);
    check_all("clear");
    stream(0, 3000, 30);
    check_all("random with gaps");

    $display("histogram_tb: random updates at full rate");
    stream(0, 3000, 0);
    $display("histogram_tb: %0d tokens in %0d cycles, %0d stalled", token_count, offered_cycles, stall_cycles);
    check_all("random");

    $display("histogram_tb: both tokens on one word in every cycle");
    stream(2, 2000, 0);
    $display("histogram_tb: %0d tokens in %0d cycles, %0d stalled", token_count, offered_cycles, stall_cycles);
    check_all("same word");

    $display("histogram_tb: few hot words, back-to-back updates of one row");
    stream(3, 3000, 0);
    $display("histogram_tb: %0d tokens in %0d cycles, %0d stalled", token_count, offered_cycles, stall_cycles);
    check_all("hot words");

    $display("histogram_tb: all-even tokens at two a cycle");
    start(1'b0);
    stream(1, 3000, 0);
    $display("histogram_tb: FIGURE even_tokens_per_cycle %0d/%0d, %0d stalled cycles", token_count,
             offered_cycles, stall_cycles);
    check_all("all even");

    $display("histogram_tb: saturation after KEEP_COUNTS");
    for (int index = 128; index < 144; index++) begin
      expected[index] = 65535 - 3 * (index - 128);
      firmware(1'b1, index, expected[index], value);
    end
    start(1'b1);
    check_all("keep counts");
    stream(4, 2000, 10);
    check_all("saturation");

    $display("histogram_tb: clear after saturation");
    start(1'b0);
    stream(3, 200, 0);
    check_all("second clear");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
