# Aalst-ENC clock arrivals at the slow corner

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_step 9_cts
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# list the clock pins of the macros
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend macro_pins [get_pins [$inst getName]/$pin]
        }
    }
}

# write the rising-edge arrival of every register and macro clock pin, midway between early and late
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set out [open $build/reports/clock_arrivals.tsv w]
puts $out "clock\tkind\tpin\tarrival_ps"
set count 0
# Leave the macros out of the registers by name, since all_registers returns them too.
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
foreach clock $clock_nets {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name $pin] in $macro_names} continue
        puts $out [format "%s\tregister\t%s\t%.2f" $clock [get_full_name $pin] [arrival $pin]]
        incr count
    }
}
foreach pin $macro_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is on [llength $clocks] clocks"
    }
    puts $out [format "%s\tmacro\t%s\t%.2f" [get_name [lindex $clocks 0]] [get_full_name $pin] [arrival $pin]]
    incr count
}
close $out
puts "clock arrivals: $count pins written to $build/reports/clock_arrivals.tsv"
