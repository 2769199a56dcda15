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

# size a 2:1 die at the starting utilization, snapped to rows and sites
# The core keeps a margin of rows all round, so its own aspect is a little over 2.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set row_height 0.27
set margin [expr {2 * $core_margin}]
set die_height [expr {(3 * $margin + sqrt($margin * $margin + 8 * $core_area)) / 4}]
set core_height [expr {$row_height * round(($die_height - $margin) / $row_height)}]
set die_height [expr {$core_height + $margin}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {$die_width - $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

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
