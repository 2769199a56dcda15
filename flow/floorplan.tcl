# Aalst-ENC floorplan

source [file join [file dirname [info script]] common.tcl]

# read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# read the synthesized netlist
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Keep the late changes' boundary nets by name: repair would otherwise buffer, merge or rebuild
# them, and the change stages find them by these names.
puts "[mark_eco_nets 1] late-change nets kept"

# add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# take the fixed outline, with the core a margin of rows inside it
set margin [expr {2 * $core_margin}]
set core_width [expr {$die_width - $margin}]
set core_height [expr {$die_height - $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "starting utilization %.1f%%, planned %.0f%%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $core_utilization}]]

# record the sizes for the floorplan check
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f" \
    $cell_area $macro_area $core_width $core_height]
close $report

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# keep signals on M1 to M7
set_routing_layers -signal $signal_layers

save_step 1_floorplan
