# Aalst-ENC global route

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_step 9_cts
set_propagated_clock [all_clocks]
set reports $build/reports

# route on the grid
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The report is written only where overflow is left, so an old one is removed first.
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# count the overflow before any detailed routing
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set file [open $reports/congestion.rpt]
    set overflow [llength [regexp -all -inline -line {^violation} [read $file]]]
    close $file
}
puts "global route overflow: $overflow gcells"

# check and repair antennas on the global routes
set antennas [check_antennas -report_file $reports/antennas_groute.txt]
puts "antenna violations on the global routes: $antennas"
if {$antennas} {
    repair_antennas -ratio_margin 10
    check_antennas -report_file $reports/antennas_repaired.txt
}

# time with global-route parasitics
estimate_parasitics -global_routing
write_timing_summary $reports/groute_timing.txt
puts [read [set file [open $reports/groute_timing.txt]]][close $file]
report_checks -path_delay max -group_path_count 3 -corner slow -fields {fanout cap slew} -digits 1 > $reports/groute_paths.txt

# keep a congested route aside for inspection, and stop beyond the overflow that the settings allow
if {$overflow} {
    write_db $build/10_groute_congested.odb
    write_def $build/10_groute_congested.def
}
if {$overflow > $route_overflow_limit} {
    error "global route left $overflow gcells in overflow; see $reports/congestion.rpt"
}

write_guides $build/10_groute.guide
save_step 10_groute
