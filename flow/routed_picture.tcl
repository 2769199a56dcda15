# Aalst-ENC routed layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# read the final design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/final.def

# draw cells, macros and signal wires, without the supply grid, whose dense M5 to M9 straps would hide them
set hidden {}
foreach layer {V7 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
foreach net {Power Ground} {
    lappend hidden -display_option [list Nets/$net false]
}
save_image -width 800 {*}$hidden $build/reports/routed.png
