// Token spill unit testbench
`timescale 1ns/1ps

module token_spill_tb;
  logic         core_clk = 1'b0;
  logic         reset = 1'b1;
  logic         parse_start = 1'b0;
  logic [39:0]  spill_base = 40'd0;
  logic [39:0]  group_table_base = 40'd0;
  logic [15:0]  group_count = 16'd0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [1:0]   rec_count = 2'd0;
  logic [31:0]  rec_data0 = 32'd0;
  logic [31:0]  rec_data1 = 32'd0;
  logic         rec_group_end = 1'b0;
  logic [31:0]  rec_residuals = 32'd0;
  logic [3:0]   rec_raw_mod16 = 4'd0;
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

  token_spill dut (.scan_en(1'b0), .*);

  always #0.5 core_clk = ~core_clk;

  int stall_rec = 20;
  int stall_req = 20;
  int stall_data = 20;
  int response_delay = 6;
  int errors = 0;
  int cycles = 0;

  logic [127:0] memory [longint];
  logic [127:0] expected [longint];

  // records to send: {group_end, count, data1, data0} with residuals and raw at group ends
  typedef struct {
    bit          group_end;
    int          count;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] residuals;
    logic [3:0]  raw;
  } transfer_t;
  transfer_t transfers [$];
  int sent = 0;
  int expected_tokens;
  bit pass_running = 0;
  int done_count = 0;
  int ready_stalls = 0;

  // build one pass and its expected memory image
  task automatic plan(input int groups, input longint spill, input longint table_base, input int sizes [$]);
    longint address;
    address = spill & ~64'h3F;
    transfers.delete();
    sent = 0;
    expected_tokens = 0;
    for (int group = 0; group < groups; group++) begin
      int size;
      logic [31:0] records [$];
      logic [3:0] raw;
      logic [31:0] residuals;
      transfer_t item;
      size = group < sizes.size() ? sizes[group] : $urandom_range(40);
      for (int index = 0; index < size; index++)
        records.push_back($urandom | 32'h1);
      for (int index = 0; index < size;) begin
        item.group_end = 0;
        item.count = (index + 1 < size && $urandom_range(1)) ? 2 : 1;
        item.data0 = records[index];
        item.data1 = item.count == 2 ? records[index + 1] : $urandom;
        item.residuals = $urandom;
        item.raw = $urandom;
        transfers.push_back(item);
        index += item.count;
      end
      raw = $urandom;
      residuals = $urandom;
      item.group_end = 1;
      item.count = 0;
      item.data0 = $urandom;
      item.data1 = $urandom;
      item.residuals = residuals;
      item.raw = raw;
      transfers.push_back(item);
      for (int index = 0; index < (size + 15) / 16 * 16; index += 4) begin
        logic [127:0] beat;
        for (int lane = 0; lane < 4; lane++)
          beat[32 * lane +: 32] = index + lane < size ? records[index + lane] : 32'd0;
        expected[((address + 4 * index) & 40'hFF_FFFF_FFFF) >> 4] = beat;
      end
      expected[(((table_base & ~64'h1F) + 32 * group) & 40'hFF_FFFF_FFFF) >> 4] =
          {residuals, 32'(size), 12'd0, raw, 8'd0, 40'(address)};
      address = (address + 4 * ((size + 15) / 16 * 16)) & 40'hFF_FFFF_FFFF;
      expected_tokens += size;
    end
  endtask

  task automatic tick();
    @(posedge core_clk);
    #0.1;
  endtask

  // run one pass and compare the memory with the plan
  task automatic run_pass(input string name, input int groups, input longint spill, input longint table_base,
                          input int sizes [$]);
    int wrong;
    int start_cycle;
    memory.delete();
    expected.delete();
    plan(groups, spill, table_base, sizes);
    $display("token_spill_tb: %s, %0d groups, %0d records", name, groups, expected_tokens);
    spill_base = 40'(spill);
    group_table_base = 40'(table_base);
    group_count = 16'(groups);
    done_count = 0;
    parse_start = 1'b1;
    tick();
    parse_start = 1'b0;
    start_cycle = cycles;
    ready_stalls = 0;
    pass_running = 1;
    while (done_count == 0)
      tick();
    pass_running = 0;
    $display("token_spill_tb: %s, %0d transfers in %0d cycles, %0d cycles held by rec_ready", name,
             transfers.size(), cycles - start_cycle, ready_stalls);
    repeat (20) tick();
    if (done_count != 1) begin
      $display("ERROR %s: parse_done pulsed %0d times", name, done_count);
      errors++;
    end
    if (sent != transfers.size()) begin
      $display("ERROR %s: parse_done after %0d of %0d transfers", name, sent, transfers.size());
      errors++;
    end
    if (token_total != expected_tokens) begin
      $display("ERROR %s: token_total %0d, expected %0d", name, token_total, expected_tokens);
      errors++;
    end
    wrong = 0;
    foreach (expected[word])
      if (!memory.exists(word) || memory[word] !== expected[word]) begin
        if (wrong < 6)
          $display("ERROR %s: word at %h is %h, expected %h", name, 44'(word) << 4,
                   memory.exists(word) ? memory[word] : 'x, expected[word]);
        wrong++;
      end
    foreach (memory[word])
      if (!expected.exists(word)) begin
        if (wrong < 6)
          $display("ERROR %s: unexpected write at %h", name, 44'(word) << 4);
        wrong++;
      end
    $display("token_spill_tb: %s, %0d words written, %0d wrong, %0d cycles", name, memory.size(), wrong,
             cycles);
    errors += wrong;
  endtask

  // drive record transfers, holding each until taken
  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (rec_valid && rec_ready)
      sent = sent + 1;
    if (rec_valid && !rec_ready)
      ready_stalls = ready_stalls + 1;
    if (!rec_valid || rec_ready) begin
      rec_valid <= 1'b0;
      if (pass_running && sent < transfers.size() && $urandom_range(99) >= stall_rec) begin
        rec_valid <= 1'b1;
        rec_group_end <= transfers[sent].group_end;
        rec_count <= 2'(transfers[sent].count);
        rec_data0 <= transfers[sent].data0;
        rec_data1 <= transfers[sent].data1;
        rec_residuals <= transfers[sent].residuals;
        rec_raw_mod16 <= transfers[sent].raw;
      end
    end
    if (parse_done)
      done_count = done_count + 1;
    if (cycles > 300000) begin
      $display("ERROR watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // write client slave with random stalls and response delay
  longint request_address [$];
  int     request_beats [$];
  int     beat_index = 0;
  int     response_time [$];

  always @(posedge core_clk) begin
    if (wr0_req_valid && wr0_req_ready) begin
      if (wr0_req_beats == 3'd4 ? wr0_req_addr[5:0] != 0 : (wr0_req_beats != 3'd1 || wr0_req_addr[3:0] != 0)) begin
        $display("ERROR request at %h for %0d beats", wr0_req_addr, wr0_req_beats);
        errors++;
      end
      request_address.push_back(wr0_req_addr);
      request_beats.push_back(wr0_req_beats);
    end
    if (wr0_data_valid && request_address.size() == 0) begin
      $display("ERROR data beat offered before its request was taken");
      errors++;
    end
    if (wr0_data_valid && wr0_data_ready && request_address.size() != 0) begin
      if (wr0_strb != 16'hFFFF) begin
        $display("ERROR strobe %h", wr0_strb);
        errors++;
      end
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
    int sizes [$];
    void'($value$plusargs("stall_rec=%d", stall_rec));
    void'($value$plusargs("stall_req=%d", stall_req));
    void'($value$plusargs("stall_data=%d", stall_data));
    void'($value$plusargs("response_delay=%d", response_delay));
    $display("token_spill_tb: stalls rec %0d%% req %0d%% data %0d%%, response delay up to %0d", stall_rec,
             stall_req, stall_data, response_delay);
    repeat (5) tick();
    reset = 1'b0;
    repeat (3) tick();

    sizes = '{0, 1, 15, 16, 17, 32, 0, 0, 2, 31, 33, 16, 0, 48, 3, 1, 0, 64, 5};
    run_pass("directed sizes", 40, 64'h00_8000_0000, 64'h00_9000_0000, sizes);
    sizes = '{};
    run_pass("no groups", 0, 64'h00_8000_0000, 64'h00_9000_0000, sizes);
    sizes = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    run_pass("empty groups", 12, 64'h00_8000_0000, 64'h00_9000_0000, sizes);
    sizes = '{300, 1000, 700};
    run_pass("long groups at unaligned bases", 8, 64'hFF_FFFF_F02B, 64'h12_3456_789F, sizes);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
