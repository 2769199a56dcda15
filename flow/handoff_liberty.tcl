# Aalst-ENC timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set handoff $build/handoff
set reports $build/reports
file mkdir $reports

# read this corner's cells and the macros
# The macros have a typical view only, so it stands in at every corner under the SDC's 10% derate.
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# open the routed block with its parasitics
read_db $build/final.odb
read_spef $handoff/$design.spef

# read the functional constraints without input drivers
# The model's arcs would otherwise carry the driving cell's delay on the clock port, which the top counts again.
set ::clock_tree_built 1
read_sdc $handoff/sdc/func_model.sdc
set_propagated_clock [all_clocks]

# record the clock latency that the model holds
report_clock_latency -digits 1 > $reports/handoff_latency_$corner.txt
puts [read [set file [open $reports/handoff_latency_$corner.txt]]][close $file]

# write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "wrote $handoff/${design}_$corner.lib"
