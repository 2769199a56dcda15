// Back-end chain testbench: tokenizer, histogram and token_spill on model parse steps
`timescale 1ns/1ps

module back_end_tb;
  logic         core_clk = 1'b0;
  logic         reset = 1'b1;
  logic         parse_start = 1'b0;
  logic         keep_counts = 1'b0;
  logic [39:0]  spill_base = 40'd0;
  logic [39:0]  group_table_base = 40'd0;
  logic [15:0]  group_count = 16'd0;

  logic         step_valid = 1'b0;
  logic         step_ready;
  logic [1:0]   step_kind;
  logic [15:0]  step_symbol;
  logic [15:0]  step_prev;
  logic [8:0]   step_length;
  logic [12:0]  step_distance;
  logic [31:0]  step_count;
  logic [1:0]   hist_valid;
  logic [2:0]   hist_cluster0;
  logic [2:0]   hist_cluster1;
  logic [5:0]   hist_token0;
  logic [5:0]   hist_token1;
  logic         hist_ready;
  logic         hist_busy;
  logic         rec_valid;
  logic         rec_ready;
  logic [1:0]   rec_count;
  logic [31:0]  rec_data0;
  logic [31:0]  rec_data1;
  logic         rec_group_end;
  logic [31:0]  rec_residuals;
  logic [3:0]   rec_raw_mod16;
  logic         fw_hist_req = 1'b0;
  logic         fw_hist_write = 1'b0;
  logic [8:0]   fw_hist_index = 9'd0;
  logic [15:0]  fw_hist_wdata = 16'd0;
  logic         fw_hist_ack;
  logic [15:0]  fw_hist_rdata;
  logic         parse_done;
  logic [31:0]  token_total;
  logic         wr0_req_valid;
  logic         wr0_req_ready = 1'b0;
  logic [39:0]  wr0_req_addr;
  logic [2:0]   wr0_req_beats;
  logic         wr0_data_valid;
  logic         wr0_data_ready = 1'b0;
  logic [127:0] wr0_data;
  logic [15:0]  wr0_strb;
  logic         wr0_done = 1'b0;
  logic         wr0_error = 1'b0;

  tokenizer u_tokenizer (.scan_en(1'b0), .*);
  histogram u_histogram (.scan_en(1'b0), .*);
  token_spill u_token_spill (.scan_en(1'b0), .*);

  always #0.5 core_clk = ~core_clk;

  logic [63:0]  setup [0:7];
  logic [87:0]  steps [0:65535];
  logic [159:0] words [0:16383];
  logic [15:0]  hist_expected [0:511];
  logic [15:0]  hist_init [0:511];
  logic [127:0] memory [longint];
  longint       memory_base;
  int step_total;
  int step_index = 0;
  int stall_step = 0;
  int stall_req = 0;
  int stall_data = 0;
  int response_delay = 4;
  int errors = 0;
  int cycles = 0;
  int done_count = 0;
  bit feeding = 0;
  string directory;

  task automatic tick();
    @(posedge core_clk);
    #0.1;
  endtask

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

  // drive parse steps, holding each until taken
  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (step_valid && step_ready)
      step_index = step_index + 1;
    if (!step_valid || step_ready) begin
      step_valid <= 1'b0;
      if (feeding && step_index < step_total && $urandom_range(99) >= stall_step) begin
        step_valid <= 1'b1;
        {step_count, step_distance, step_length, step_prev, step_symbol, step_kind} <= steps[step_index];
      end
    end
    if (parse_done)
      done_count = done_count + 1;
    if (cycles > 2000000) begin
      $display("ERROR watchdog at step %0d of %0d", step_index, step_total);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // write client slave with stalls and delayed responses
  longint request_address [$];
  int     request_beats [$];
  int     beat_index = 0;
  int     response_time [$];

  always @(posedge core_clk) begin
    if (wr0_req_valid && wr0_req_ready) begin
      request_address.push_back(wr0_req_addr);
      request_beats.push_back(wr0_req_beats);
    end
    if (wr0_data_valid && wr0_data_ready) begin
      memory[((request_address[0] + 16 * beat_index) & 40'hFF_FFFF_FFFF) >> 4] = wr0_data;
      beat_index = beat_index + 1;
      if (beat_index == request_beats[0]) begin
        beat_index = 0;
        void'(request_address.pop_front());
        void'(request_beats.pop_front());
        response_time.push_back(cycles + $urandom_range(response_delay));
      end
    end
    wr0_done <= 1'b0;
    if (response_time.size() != 0 && response_time[0] <= cycles) begin
      wr0_done <= 1'b1;
      void'(response_time.pop_front());
    end
    wr0_req_ready <= $urandom_range(99) >= stall_req;
    wr0_data_ready <= $urandom_range(99) >= stall_data;
  end

  initial begin
    int value;
    int wrong;
    int start_cycle;
    if (!$value$plusargs("dir=%s", directory))
      directory = "build/back_end/chain/small";
    void'($value$plusargs("stall_step=%d", stall_step));
    void'($value$plusargs("stall_req=%d", stall_req));
    void'($value$plusargs("stall_data=%d", stall_data));
    void'($value$plusargs("response_delay=%d", response_delay));
    $readmemh({directory, "/setup.hex"}, setup);
    $readmemh({directory, "/steps.hex"}, steps);
    $readmemh({directory, "/words.hex"}, words);
    $readmemh({directory, "/hist.hex"}, hist_expected);
    $readmemh({directory, "/hist_init.hex"}, hist_init);
    memory_base = setup[0];
    step_total = setup[5];
    $display("back_end_tb: %s, %0d groups, %0d steps, stalls step %0d%% req %0d%% data %0d%%", directory,
             setup[3], step_total, stall_step, stall_req, stall_data);
    repeat (5) tick();
    reset = 1'b0;
    repeat (3) tick();

    // load the counts that KEEP_COUNTS adds to
    if (setup[4] != 0)
      for (int index = 0; index < 512; index++)
        firmware(1'b1, index, hist_init[index], value);

    spill_base = setup[1][39:0];
    group_table_base = setup[2][39:0];
    group_count = setup[3][15:0];
    parse_start = 1'b1;
    keep_counts = setup[4][0];
    tick();
    parse_start = 1'b0;
    keep_counts = 1'b0;
    start_cycle = cycles;
    // start the steps after the histogram clear, as the head-table clear does
    repeat (70) tick();
    feeding = 1;
    while (done_count == 0)
      tick();
    $display("back_end_tb: parse_done after %0d cycles, %0d steps", cycles - start_cycle - 70, step_index);
    while (hist_busy)
      tick();
    repeat (10) tick();

    if (token_total != setup[7]) begin
      $display("ERROR token_total %0d, expected %0d", token_total, setup[7]);
      errors++;
    end
    if (step_index != step_total || done_count != 1) begin
      $display("ERROR %0d of %0d steps taken, parse_done %0d times", step_index, step_total, done_count);
      errors++;
    end

    wrong = 0;
    for (int index = 0; index < 512; index++) begin
      firmware(1'b0, index, 0, value);
      if (value != hist_expected[index]) begin
        if (wrong < 6)
          $display("ERROR count %0d is %0d, expected %0d", index, value, hist_expected[index]);
        wrong++;
      end
    end
    $display("back_end_tb: histogram read back, %0d counts wrong", wrong);
    errors += wrong;

    wrong = 0;
    for (int index = 0; index < setup[6]; index++) begin
      longint word;
      word = (memory_base >> 4) + words[index][159:128];
      if (!memory.exists(word) || memory[word] !== words[index][127:0]) begin
        if (wrong < 6)
          $display("ERROR memory word %0d at %h is %h, expected %h", words[index][159:128], 44'(word) << 4,
                   memory.exists(word) ? memory[word] : 'x, words[index][127:0]);
        wrong++;
      end
    end
    // check that every other write is a zero padding beat, which the sparse image leaves out
    foreach (memory[word])
      if (memory[word] != 0) begin
        bit listed;
        listed = 0;
        for (int index = 0; index < setup[6]; index++)
          if ((memory_base >> 4) + words[index][159:128] == word)
            listed = 1;
        if (!listed) begin
          $display("ERROR unexpected write of %h at %h", memory[word], 44'(word) << 4);
          wrong++;
        end
      end
    $display("back_end_tb: %0d memory words compared, %0d wrong", setup[6], wrong);
    errors += wrong;

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
