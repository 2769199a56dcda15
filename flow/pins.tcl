# Aalst-ENC pin placement

source [file join [file dirname [info script]] common.tcl]
open_step 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# spread the ring over the whole west and east edges on M6, bit for bit at the same height on both sides
# The hop then runs straight across on one layer.
set ring_bits {}
for {set bit 0} {$bit < 576} {incr bit} {
    lappend ring_bits "data\[$bit\]"
}
set ring_bits [linsert $ring_bits 288 valid]
set track_pitch 0.064
set track_offset 0.016
set end_space 1.0
set step [expr {($die_height - 2 * $end_space) / [llength $ring_bits]}]
set pin_length 0.4
set index 0
foreach bit $ring_bits {
    set track [expr {round(($end_space + ($index + 0.5) * $step - $track_offset) / $track_pitch)}]
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name ring_w_$bit -layer $ring_layer -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.032]
    place_pin -pin_name ring_e_$bit -layer $ring_layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.032]
    incr index
}

# place the other ports by interface
proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge [expr {$from * $::die_width}] [expr {$to * $::die_width}]]
}
set_io_pin_constraint -pin_names [get_ports {ahb_* irq fab_rst_n}] -region [span top 0.15 0.42]
set_io_pin_constraint -pin_names [get_ports {s_axis_* core_rst_n}] -region [span top 0.42 0.62]
set_io_pin_constraint -pin_names [get_ports {core_clk fab_clk scan_en test_mode}] -region [span top 0.62 0.70]
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region [span bottom 0.22 0.78]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region [span bottom 0.78 0.92]

# keep ports off the edge under the macro rows and their pin channels
# Ports there reach the logic only along the 2 um strip under a row, which overflowed in global routing.
set core [$block getCoreArea]
set excluded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend excluded [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend excluded [$blockage getBBox]
}
set exclusions {}
foreach box $excluded {
    set left [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
    set right [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
    if {[$box yMin] <= [$core yMin]} {
        lappend exclusions -exclude [format "bottom:%.2f-%.2f" $left $right]
    }
    if {[$box yMax] >= [$core yMax]} {
        lappend exclusions -exclude [format "top:%.2f-%.2f" $left $right]
    }
}
puts "pins kept off [expr {[llength $exclusions] / 2}] edge spans"
place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
    {*}$exclusions

save_step 3_pins
