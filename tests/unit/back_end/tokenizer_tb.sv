// Tokenizer unit testbench
`timescale 1ns/1ps

module tokenizer_tb;
  logic        core_clk = 1'b0;
  logic        reset = 1'b1;
  logic        step_valid = 1'b0;
  logic        step_ready;
  logic [1:0]  step_kind;
  logic [15:0] step_symbol;
  logic [15:0] step_prev;
  logic [8:0]  step_length;
  logic [12:0] step_distance;
  logic [31:0] step_count;
  logic [1:0]  hist_valid;
  logic [2:0]  hist_cluster0;
  logic [2:0]  hist_cluster1;
  logic [5:0]  hist_token0;
  logic [5:0]  hist_token1;
  logic        hist_ready = 1'b0;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [1:0]  rec_count;
  logic [31:0] rec_data0;
  logic [31:0] rec_data1;
  logic        rec_group_end;
  logic [31:0] rec_residuals;
  logic [3:0]  rec_raw_mod16;

  tokenizer dut (.scan_en(1'b0), .*);

  always #0.5 core_clk = ~core_clk;

  logic [87:0]  steps [0:4095];
  logic [102:0] records [0:4095];
  logic [19:0]  hists [0:4095];
  logic [31:0]  counts [0:2];
  int step_total;
  int record_total;
  int hist_total;
  int step_index = 0;
  int record_index = 0;
  int hist_index = 0;
  int errors = 0;
  int cycles = 0;
  int stall_step = 0;
  int stall_hist = 0;
  int stall_rec = 0;
  string directory;

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      directory = "build/back_end/tokenizer";
    void'($value$plusargs("stall_step=%d", stall_step));
    void'($value$plusargs("stall_hist=%d", stall_hist));
    void'($value$plusargs("stall_rec=%d", stall_rec));
    $readmemh({directory, "/steps.hex"}, steps);
    $readmemh({directory, "/records.hex"}, records);
    $readmemh({directory, "/hist.hex"}, hists);
    $readmemh({directory, "/counts.hex"}, counts);
    step_total = counts[0];
    record_total = counts[1];
    hist_total = counts[2];
    $display("tokenizer_tb: %0d steps, stalls step %0d%% hist %0d%% rec %0d%%",
             step_total, stall_step, stall_hist, stall_rec);
    repeat (5) @(posedge core_clk);
    reset = 1'b0;
  end

  // drive steps, holding each until taken
  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (!reset) begin
      if (step_valid && step_ready)
        step_index = step_index + 1;
      if (!step_valid || step_ready) begin
        step_valid <= 1'b0;
        if (step_index < step_total && $urandom_range(99) >= stall_step) begin
          step_valid <= 1'b1;
          {step_count, step_distance, step_length, step_prev, step_symbol, step_kind} <= steps[step_index];
        end
      end
      hist_ready <= $urandom_range(99) >= stall_hist;
      rec_ready <= $urandom_range(99) >= stall_rec;
    end
  end

  // check both output streams in order
  logic [1:0]  held_hist_valid;
  logic [19:0] held_hist;
  logic        held_rec_valid;
  logic [102:0] held_rec;

  always @(posedge core_clk)
    if (!reset) begin
      if (held_hist_valid != 0 && (hist_valid != held_hist_valid ||
          held_hist != {hist_token1, hist_token0, hist_cluster1, hist_cluster0, hist_valid})) begin
        $display("ERROR histogram update changed before it was taken");
        errors++;
      end
      if (held_rec_valid && (!rec_valid || held_rec != {rec_raw_mod16, rec_residuals, rec_group_end,
          rec_data1, rec_data0, rec_count})) begin
        $display("ERROR record changed before it was taken: %h now %h %b", held_rec,
                 {rec_raw_mod16, rec_residuals, rec_group_end, rec_data1, rec_data0, rec_count}, rec_valid);
        errors++;
      end
      held_hist_valid <= hist_ready ? 2'b00 : hist_valid;
      held_hist <= {hist_token1, hist_token0, hist_cluster1, hist_cluster0, hist_valid};
      held_rec_valid <= rec_valid && !rec_ready;
      held_rec <= {rec_raw_mod16, rec_residuals, rec_group_end, rec_data1, rec_data0, rec_count};

      if (hist_valid != 0 && hist_ready) begin
        logic [19:0] expected;
        expected = hists[hist_index];
        if (hist_valid != expected[1:0] || hist_cluster0 != expected[4:2] || hist_token0 != expected[13:8] ||
            (hist_valid[1] && (hist_cluster1 != expected[7:5] || hist_token1 != expected[19:14]))) begin
          $display("ERROR histogram update %0d: got valid %b c0 %0d t0 %0d c1 %0d t1 %0d, expected %h",
                   hist_index, hist_valid, hist_cluster0, hist_token0, hist_cluster1, hist_token1, expected);
          errors++;
        end
        hist_index++;
      end

      if (rec_valid && rec_ready) begin
        logic [102:0] expected;
        expected = records[record_index];
        if (rec_count != expected[1:0] || rec_group_end != expected[66] ||
            (rec_count >= 1 && rec_data0 != expected[33:2]) ||
            (rec_count == 2 && rec_data1 != expected[65:34]) ||
            (rec_group_end && (rec_residuals != expected[98:67] || rec_raw_mod16 != expected[102:99]))) begin
          $display("ERROR record %0d: got count %0d d0 %h d1 %h end %b res %0d raw %0d, expected %h",
                   record_index, rec_count, rec_data0, rec_data1, rec_group_end, rec_residuals,
                   rec_raw_mod16, expected);
          errors++;
        end
        record_index++;
        if (record_index % 500 == 0)
          $display("tokenizer_tb: %0d records checked", record_index);
      end

      if (errors > 10) begin
        $display("BENCH FAIL");
        $finish;
      end
      if (record_index == record_total && hist_index == hist_total && step_index == step_total) begin
        $display("tokenizer_tb: %0d records and %0d histogram updates in %0d cycles", record_total,
                 hist_total, cycles);
        if (errors == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL");
        $finish;
      end
      if (cycles > 200000) begin
        $display("ERROR watchdog: %0d of %0d records", record_index, record_total);
        $display("BENCH FAIL");
        $finish;
      end
    end
endmodule
