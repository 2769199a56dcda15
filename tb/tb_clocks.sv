// Core and fabric clocks
`timescale 1ns/1ps

module tb_clocks (
  output logic core_clk,
  output logic fab_clk
);

  // The fabric clock starts at a fraction of a core period and may be stretched slightly,
  // so that its phase against the core clock moves through every value during a run.
  realtime core_period = 1.0;
  realtime fab_period = 2.0;
  realtime fab_offset = 0.37;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    core_period = period;
    core_clk = 1'b0;
    fab_clk = 1'b0;
    $display("core_clk period %0.3f ns, fab_clk period %0.3f ns", core_period, fab_period);
  end

  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    #(fab_offset);
    forever begin
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
      #(fab_period / 2.0);
    end
  end

endmodule
