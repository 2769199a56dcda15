// Residual stream driver
`timescale 1ns/1ps

module tb_stream_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast
);

  import tb_pkg::*;

  logic [75:0] pending [$];
  int taken;
  longint first_taken_cycle;
  longint last_taken_cycle;
  int gap_percent;
  int burst_permille;
  int burst_length;
  int stall_left;
  bit flush_request;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    taken = 0;
    first_taken_cycle = 0;
    last_taken_cycle = 0;
    gap_percent = 0;
    burst_permille = 0;
    burst_length = 0;
    stall_left = 0;
    flush_request = 1'b0;
  end

  task automatic configure(profile_t profile);
    gap_percent = 0;
    burst_permille = 0;
    burst_length = 0;
    case (profile)
      PROFILE_RANDOM: gap_percent = 30;
      PROFILE_BURSTY: begin
        burst_permille = 15;
        burst_length = 120;
      end
      PROFILE_AW_FIRST, PROFILE_W_FIRST: gap_percent = 10;
      PROFILE_SLOW: gap_percent = 70;
      default: ;
    endcase
  endtask

  // Queue every beat of the loaded case.
  task automatic load_case();
    for (int b = 0; b < beat_count; b++)
      pending.push_back(beats[b]);
  endtask

  task automatic push_beat(logic [75:0] beat);
    pending.push_back(beat);
  endtask

  task automatic clear_counts();
    taken = 0;
    first_taken_cycle = 0;
    last_taken_cycle = 0;
  endtask

  // Drop the beats still queued. Only legal while the core reset is asserted.
  task automatic flush();
    pending.delete();
    flush_request = 1'b1;
  endtask

  function automatic bit gap();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b1;
    end
    if (burst_permille > 0 && $urandom_range(999, 0) < burst_permille) begin
      stall_left = $urandom_range(burst_length, 1);
      return 1'b1;
    end
    return gap_percent > 0 && $urandom_range(99, 0) < gap_percent;
  endfunction

  always @(posedge clk) begin
    if (tvalid && tready) begin
      taken++;
      if (taken == 1)
        first_taken_cycle = core_cycle;
      last_taken_cycle = core_cycle;
    end
    if (flush_request) begin
      flush_request = 1'b0;
      tvalid <= 1'b0;
    end else if (!tvalid || tready) begin
      if (pending.size() > 0 && !gap()) begin
        logic [75:0] beat;
        beat = pending.pop_front();
        tvalid <= 1'b1;
        tdata <= beat[63:0];
        tkeep <= beat[71:64];
        tlast <= beat[72];
      end else begin
        tvalid <= 1'b0;
        tdata <= {$urandom, $urandom};
        tkeep <= 8'($urandom);
        tlast <= 1'($urandom);
      end
    end
  end

endmodule
