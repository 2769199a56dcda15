# Aalst-ENC layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/placed.def

# draw cells, macros, pins and the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -width 800 $build/reports/layout.png
