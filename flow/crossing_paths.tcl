# Aalst-ENC paths between the two clocks under one form of the crossing constraints
#
# Reads the routed block at the slow corner with the constraints of one mode, in which the
# crossings file is the one that CROSSING_SDC names, and writes every timed path whose launch and
# capture clocks differ: for setup the worst path of each pair of startpoint and endpoint with
# the kind of requirement that bounds it, and for hold every path that is still checked. Two
# forms of the crossings time the same paths when their tables are the same.

source [file join [file dirname [info script]] settings.tcl]
set input $::env(CROSSING_INPUT)
set mode $::env(CROSSING_MODE)
set crossings $::env(CROSSING_SDC)
set output $::env(CROSSING_OUTPUT)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $input/final.odb
read_spef $input/final.spef

# the mode's constraints with the chosen crossings file in place of those that the mode sources
set text [read [set file [open constraints/$mode.sdc]]][close $file]
set pattern {source \[file join \[file dirname \[info script\]\] crossings\w*\.sdc\]}
set count [regsub -all $pattern $text "source [file normalize $crossings]" text]
if {$count == 0} {
    error "constraints/$mode.sdc sources no crossings file"
}
set copy [file join [file dirname $output] [file tail $output].sdc]
set file [open $copy w]
puts $file $text
close $file
unset -nocomplain ::env(SDC_TEST_PINS_FREE) ::env(SDC_REGISTER_CROSSINGS)
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# the kind of requirement at a path's end: a path delay (set_max_delay) or the clocks' edges
proc requirement {path_end} {
    if {[$path_end is_path_delay]} {
        return path_delay
    }
    return clock_edges
}

set table [open $output w]
puts $table [join {delay launch capture startpoint endpoint requirement} "\t"]
set counts {}
foreach {launch capture} {fab_clk core_clk core_clk fab_clk} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                       -group_path_count 100000000 -endpoint_path_count 100000000 -unique_paths_to_endpoint]
        set rows {}
        foreach path_end $paths {
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            lappend rows [join [list $delay $launch $capture $start $end [requirement $path_end]] "\t"]
        }
        set rows [lsort -unique $rows]
        foreach row $rows {
            puts $table $row
        }
        lappend counts "$delay $launch->$capture [llength $rows]"
    }
}
close $table
puts "crossing paths of $mode with [file tail $crossings]: [join $counts {, }]"
puts "wrote $output"
