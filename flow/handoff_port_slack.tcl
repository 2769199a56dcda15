# Aalst-ENC port slack under the signed-off or the hand-off constraints

source [file join [file dirname [info script]] settings.tcl]
set input $::env(HANDOFF_INPUT)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_CONSTRAINTS)

# read this corner's cells and the macros
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# open the routed block with this corner's parasitics
read_db $input/final.odb
read_spef $views/${design}_$corner.spef

# read the signed-off constraints with the sign-off SDC procedures, or the standalone hand-off file
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
if {$constraints eq "signoff"} {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $views/sdc/${mode}_$corner.sdc
}

# write the worst setup and hold slack through every signal port
file mkdir $views/reports
set table [open $views/reports/port_slack_${mode}_${corner}_$constraints.tsv w]
puts $table [join {port setup_ps hold_ps} "\t"]
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in {VDD VSS}} {
        continue
    }
    puts $table [join [list $port [get_property $object slack_max] [get_property $object slack_min]] "\t"]
}
close $table
puts "wrote $views/reports/port_slack_${mode}_${corner}_$constraints.tsv"
