# Aalst-ENC common set-up for every layout step

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# read the slow-corner libraries
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# open the previous checkpoint and its constraints
proc open_step {name {constraints 1}} {
    read_db $::build/$name.odb
    if {$constraints} {
        read_constraints
    }
}

proc read_constraints {} {
    set ::env(SDC_TEST_PINS_FREE) 1
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that drop analysis can run.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
}

# write this step's checkpoint
proc save_step {name} {
    write_db $::build/$name.odb
    puts "saved $::build/$name.odb"
}
