# Aalst-ENC timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set input $::env(HANDOFF_INPUT)
set views $::env(HANDOFF_VIEWS)
set reports $views/reports
file mkdir $reports

# read this corner's cells and the macros
# The macros have a typical view only, so it stands in at every corner under the SDC's 10% derate.
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# open the routed block with this corner's parasitics
read_db $input/final.odb
read_spef $views/${design}_$corner.spef

# read the functional constraints without input drivers
# The model's arcs would otherwise carry the driving cell's delay on the clock port, which the top counts again.
read_sdc $views/sdc/func_model_$corner.sdc

# record the clock latency that the model holds
report_clock_latency -digits 1 > $reports/latency_$corner.txt
puts [read [set file [open $reports/latency_$corner.txt]]][close $file]

# write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "wrote $views/${design}_$corner.lib"
