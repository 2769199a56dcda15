# Aalst-ENC functional mode
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# test pins held in function
if {![info exists ::env(SDC_TEST_PINS_FREE)]} {
    # Hold scan_en at 0 because the scan multiplexers only shift in test.
    set_case_analysis 0 [get_ports scan_en]
    # Hold test_mode at 0 because functional operation never enters test.
    set_case_analysis 0 [get_ports test_mode]
}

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

# port budgets against the mean clock arrival
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# test pins free in the flow
if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
    # The flow times the test pins as core inputs with a whole period, so that repair also fixes hold on the scan paths.
    # The delay counts from the mean register arrival, as the other ports do, or hold would charge them the whole tree.
    set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
    # Time them from the fabric clock too, as the shift mode does, so that hold repair covers the core registers
    # whose clock arrives later than the fabric's.
    set_input_delay {*}$fabric 0 -add_delay [get_ports {scan_en test_mode}]
}

# residual stream
set_input_delay {*}$core -max 400 [get_ports {s_axis_tvalid s_axis_tdata s_axis_tkeep s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tvalid s_axis_tdata s_axis_tkeep s_axis_tlast}]
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# AXI4 master
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp m_axi_arready m_axi_rvalid m_axi_rdata m_axi_rresp m_axi_rlast}]
set axi_out [get_ports {m_axi_awvalid m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_wvalid m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_bready m_axi_arvalid m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_rready}]
set_input_delay {*}$core -max 500 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 500 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# core reset
set_input_delay {*}$core -max 400 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# AHB-Lite slave and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata irq}]
set_input_delay {*}$fabric -max 700 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 700 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# fabric reset
set_input_delay {*}$fabric -max 700 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fab_rst_n]

# ring
set_input_delay {*}$fabric -max 900 [get_ports {ring_w_data ring_w_valid}]
set_input_delay {*}$fabric -min 0 [get_ports {ring_w_data ring_w_valid}]
set_output_delay {*}$fabric -max 900 [get_ports {ring_e_data ring_e_valid}]
set_output_delay {*}$fabric -min 0 [get_ports {ring_e_data ring_e_valid}]

# scan outputs of the fabric chains
set fabric_scan_out [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$fabric -max 800 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# scan outputs of the core chains
set core_chains {}
for {set chain 2} {$chain < 44} {incr chain} {
    lappend core_chains $chain
}
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# scan inputs, asynchronous outside shift
set_input_delay {*}$fabric 0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core 0 [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
# Bound scan_in to one core period in this mode: the tester holds it still, and it reaches only the first flops' scan inputs.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# Skip hold from scan_in in this mode because nothing captures it while scan_en is 0.
# The flow keeps it, so that hold repair also covers the chain heads for the shift mode.
if {![info exists ::env(SDC_TEST_PINS_FREE)]} {
    set_false_path -hold -from [get_ports scan_in*]
}

# Cut scan_out in this mode: it carries only the chain tails, which nothing outside reads while scan_en is 0.
set_false_path -to [get_ports scan_out*]

# crossings between the clocks, by register lists in synthesis and the flow
if {[info exists ::env(SDC_TEST_PINS_FREE)] || [info exists ::env(SDC_REGISTER_CROSSINGS)]} {
    # With the test pins free, scan_en is timed from both clocks, and only the register lists keep its checks.
    # Synthesis reads them too: under the clock pairs it gates 1,963 enables in place of 573, and the first
    # late change then misses setup by 11.4 ps on a launch behind a new gate (run record 22).
    source [file join [file dirname [info script]] crossings_registers.sdc]
}
# crossings between the clocks, by clock pair in sign-off
if {!([info exists ::env(SDC_TEST_PINS_FREE)] || [info exists ::env(SDC_REGISTER_CROSSINGS)])} {
    source [file join [file dirname [info script]] crossings.sdc]
}
