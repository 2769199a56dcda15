# Aalst-ENC detailed route

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_step 10_groute
set_propagated_clock [all_clocks]
set reports $build/reports

# route along the global route's guides
read_guides $build/10_groute.guide
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

save_step 11_route
