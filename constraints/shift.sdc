# Aalst-ENC scan shift mode
# Times are in ps and capacitances in fF. Both clocks shift at 100 MHz.

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# test mode
# Hold test_mode at 1 because the tester keeps it there for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros with a typical view only
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# tester budgets against the mean clock arrival
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# scan enable, which reaches both domains
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# fabric chains
set fabric_scan_in [get_ports {scan_in[0] scan_in[1]}]
set fabric_scan_out [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$fabric -max 4000 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 4000 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# core chains
set core_chains {}
for {set chain 2} {$chain < 44} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# core ports
set core_in [get_ports {s_axis_tvalid s_axis_tdata s_axis_tkeep s_axis_tlast core_rst_n m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp m_axi_arready m_axi_rvalid m_axi_rdata m_axi_rresp m_axi_rlast}]
set core_out [get_ports {s_axis_tready m_axi_awvalid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_wvalid m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_bready m_axi_arvalid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_rready}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# fabric ports
set fabric_in [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready fab_rst_n ring_w_data ring_w_valid}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata irq ring_e_data ring_e_valid}]
set_input_delay {*}$fabric -max 4000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# crossings between the clocks
source [file join [file dirname [info script]] crossings_registers.sdc]
