# Aalst-ENC layout settings

# design
set design aalst_enc
set clock_nets {core_clk fab_clk}

# floorplan
set core_utilization 0.46
set die_aspect 2.0
set core_margin 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# macros
set macro_halo 1.08
set pair_channel 14.04
set edge_channel 10.8
set row_min_width 14.0

# routing layers
set signal_layers M1-M7
set pin_horizontal_layers {M4 M6}
set pin_vertical_layers {M5 M7}
set ring_layer M6

# power grid
set rail_width 0.018
set strap_width 0.544
set core_strap_pitch 21.6
set macro_strap_pitch 10.8
set top_strap_width 1.6
set top_strap_spacing 1.0
set top_strap_pitch 32.0

# scan
set scan_chains 40
set scan_fabric_chains 2
set scan_max_length 700
set scan_cells {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}

# placement
# Layout adds no SLVT cells, so the SLVT share stays where synthesis put it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* DHL* DLL* ICG*}
set place_density 0.62
set hold_margin 10
set max_fanout 24
