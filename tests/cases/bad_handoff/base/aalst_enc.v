module aalst_enc (core_clk,
    fab_clk,
    irq,
    scan_en,
    s_axis_tdata);
 input core_clk;
 input fab_clk;
 output irq;
 input scan_en;
 input [1:0] s_axis_tdata;

endmodule
