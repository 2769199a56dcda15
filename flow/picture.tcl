# Aalst-ENC layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/placed.def

# draw rows, rails and macros, without the straps from M5 up, which would hide the placement
set hidden {}
foreach layer {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden $build/reports/layout.png
