// Cell check bad input: no SLVT cell, and one macro with three cells in a core that they fill to 53%
module aalst_enc (a, y);
  input a;
  output y;
  wire first;
  wire second;
  INVx1_ASAP7_75t_R u_inverter0 (.A(a), .Y(first));
  INVx1_ASAP7_75t_R u_inverter1 (.A(first), .Y(second));
  BUFx2_ASAP7_75t_R u_buffer (.A(second), .Y(y));
  fakeram7_128x64 u_table_mem0 ();
endmodule
