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

# time the routed wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_route.spef
foreach corner $corners {
    read_spef -corner $corner $build/11_route.spef
}
write_timing_summary $reports/route_before_eco.txt
puts [read [set file [open $reports/route_before_eco.txt]]][close $file]

# mend setup and hold on the extracted wires and route the changed nets again
# The routed clock skew at the fast corner came out up to 15 ps above the tree's estimate, which left shift paths short.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin -max_passes $setup_repair_passes -skip_last_gasp
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

save_step 11_route
