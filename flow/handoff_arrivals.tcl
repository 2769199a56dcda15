# Aalst-ENC clock arrivals for the hand-off constraints

source [file join [file dirname [info script]] settings.tcl]
set input $::env(HANDOFF_INPUT)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# read this corner's cells and the macros
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# open the routed block with this corner's parasitics
read_db $input/final.odb
read_spef $views/${design}_$corner.spef

# read the signed-off constraints of this mode, with the test pins as sign-off times them
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# record each clock's reference register and its rising arrival, early and late
# These are the arrivals that the timer adds to every port budget set against the reference register.
file mkdir $views/arrivals
set table [open $views/arrivals/${mode}_$corner.tsv w]
puts $table [join {mode corner clock reference_pin early_ps late_ps mean_ps} "\t"]
foreach clock $clock_nets {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$clock has no reference register: the clock tree is not seen"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set start [string first $head $text]
    if {$start < 0 || [scan [string range $text [expr {$start + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $name"
    }
    set mean [mean_clock_arrival $clock]
    puts $table [join [list $mode $corner $clock $name [format %.3f $early] [format %.3f $late] [format %.3f $mean]] "\t"]
    puts [format "%s %s %s: reference %s, early %.3f ps, late %.3f ps, register mean %.3f ps" $mode $corner $clock $name $early $late $mean]
}
close $table
