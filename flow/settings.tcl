# Aalst-ENC layout settings

# design
set design aalst_enc
set clock_nets {core_clk fab_clk}

# kept nets of the late changes, by the last level of their names
set eco_kept_nets {accept_length accept_distance accept_result near_accept_length near_accept_distance near_accept clipped status_write}

# floorplan
# The outline was fixed at RTL freeze as a 2:1 die at 46% of the synthesized area then. It stays fixed as the
# RTL grows, so the starting utilization now follows the synthesized area.
set die_width 390.42
set die_height 195.21
set core_utilization 0.46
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
# M6 straps every 10.8 um, since at 21.6 um the thin M5 alone dropped about 2% between M6 crossings.
set core_strap_pitch 10.8
# M5 straps every 5.4 um over the logic, since at 10.8 um a row end beside a macro's halo lay up to 8.8 um from the
# nearest M5 strap, fed from one side only, and dropped 21.7 mV on VSS (3.09%) against 17.2 elsewhere; at 5.4 um
# the worst drop is 2.22% on VSS and 2.64% on VDD (run record 23).
set core_m5_pitch 5.4
# Macro straps every 5.4 um, since at 10.8 um each macro dropped about 10 mV more than the cells beside it.
set macro_strap_pitch 5.4
# Keep the macro M7 pairs every 10.8 um, since with them at 5.4 um as well the routed fab_clk slack fell from +77 to +23 ps.
set macro_m7_pitch 10.8
set strap_pitch 16.0
# M8 and M9 carry no signals, so they are dense and at the widest that the rules allow (2.0 um) to spread each bump's current.
set top_strap_width 2.0
set top_strap_spacing 1.0
set top_strap_pitch 8.0

# scan
set scan_chains 44
set scan_fabric_chains 2
set scan_max_length 700
set scan_cells {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
# Keep SLVT out of placement, whose repair resizes every cell on estimated wires. Setup repair from the clock tree
# on may take SLVT for the paths that miss, since synthesis leaves 11.7% of the cells SLVT against a limit of 32%.
set placement_dont_use_cells {*_ASAP7_75t_SL}
# Price 1% of the period at 20% of cell area, since the die is fixed and repair stopped at 53% utilization with
# 26,000 um2 free, where the default price made further steps cost more than they gained (RSZ-9933).
set area_per_period 20
# Cells packed to 62% against the macro corners left global-route overflow there, so the placer spreads them to 55%.
set place_density 0.55
set hold_margin 10
set max_fanout 24

# clock tree
set corners {slow fast}
# No buffer below BUFx12 in the tree, since BUFx4 and BUFx8 on the long upper branches took 70 to 85 ps a stage.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Estimate clock wires on M5 (19 ohm/um) because the platform's 51 ohm/um overstates the upper layers that the tree uses.
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_pins {clk rclk wclk}
# A BUFx4 fed over 125 um took 113 ps to a macro clock pin, which left it 70 ps late.
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_late_buffer BUFx16f_ASAP7_75t_L
set macro_clock_tolerance 15
set macro_feed_reach {60 150 250}
set setup_repair_passes 4

# clock gate skew
# Delay the clock pin of a gate whose enable misses setup, since the tree clocks a gate about 75 ps ahead of the
# registers, and its enable setup of 64 to 71 ps comes on top. Its registers move by as much, so the delay is
# bounded by their slack ahead and by the clock tree check's window around the mean register arrival.
set gate_delay_buffer BUFx2_ASAP7_75t_L
set gate_delay_rounds 4
set gate_delay_step 15
set gate_window 40
set gate_slack_margin 20

# global route
# Signals start on M2 because M1 holds the cell pins and rails; clock nets stay on M4 and above for their lower resistance.
set route_signal_layers M2-M7
set route_clock_layers M4-M7
# Every layer keeps more capacity than the platform's 0.25, because overall use is under 30% and the last overflow was one track on a few edges beside the macro rows.
# M4 and M6 keep the most, and M2 more than the vertical layers, since the macros block M1 to M4 and horizontal wires beside a row have only M4 and M6 to pass on.
set route_layer_adjustment {M2 0.1 M3 0.15 M4 0.0 M5 0.1 M6 0.05 M7 0.1}
# An edge or two over by one track beside a macro corner is left to the detailed router, because raising
# capacity on M2, M4 and M6 only moved such an edge along the same macro; its own check must then end clean.
set route_overflow_limit 2

# detailed route
set route_bottom_layer M2
set route_top_layer M7
set route_iterations 64
set route_seed 1
# Hold margin of the repair on the extracted wires, a little above 0 so that the second route's changes do not reopen the misses.
set routed_hold_margin 3
# Mend the last setup misses on the extracted wires with a small margin, since sign-off read the routed paths within 5 ps of the flow.
set routed_setup_margin 5

# fill and final
# Fill with decap cells where a gap takes one and with plain filler cells in the rest, largest first.
# Plain fillers alone took 754,161 cells, which made the routed database 395 MB and slowed every later
# step that reads it; with decaps the fill takes 229,025 cells and the database 298 MB (run record 25).
# Decap cells placed after routing can break spacing to the wires, so the final step and each late change
# run the router's checker after the fill, and the sign-off decks read the filled layout.
# Each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach flavour {R L SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}
