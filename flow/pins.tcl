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

# place the other ports where the routed layout of f98c7da has them
# A revision then moves no pin that the top has routed to. The table comes from that layout's DEF
# (scripts/pin_table.py), whose ports were spread by interface along the edges off the macro rows.
set tech [ord::get_db_tech]
set table [open [file join [file dirname [info script]] pins.tsv]]
set placed 0
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the pin table names $name, which is not a port"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    incr placed
}
close $table
puts "placed $placed ports from the pin table"

# stop on a signal port that has no pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] is not in the pin table"
    }
}

save_step 3_pins
