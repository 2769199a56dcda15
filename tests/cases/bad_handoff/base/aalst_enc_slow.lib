library (aalst_enc_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("aalst_enc") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("fab_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("irq") {
      direction : output;
      timing() {
        related_pin : "fab_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("120");
        }
        cell_fall(scalar) {
          values("120");
        }
      }
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
      pin("s_axis_tdata[1]") {
        direction : input;
        capacitance : 0.5;
      }
      pin("s_axis_tdata[0]") {
        direction : input;
        capacitance : 0.5;
      }
    }
  }
}
