# Aalst-ENC detailed route

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_step 10_groute
set_propagated_clock [all_clocks]
set reports $build/reports

# extend every unconnected macro pin by a short M4 stub
# A lone 24 nm pin breaks the deck's 44 nm minimum horizontal width of M4, so each one gets 72 nm of wire
# outward along its track, which also meets the router's minimum area. The stubs go in before routing so that
# the router keeps its spacing to them.
set block [ord::get_db_block]
set stub_layer [[$block getTech] findLayer M4]
set stub_length [ord::microns_to_dbu 0.060]
set stubs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin xMin] == [$outline xMin]} {
            set end [expr {[$outline xMin] - $stub_length}]
        } elseif {[$pin xMax] == [$outline xMax]} {
            set end [expr {[$outline xMax] + $stub_length}]
        } else {
            error "unconnected pin [$inst getName]/[[$iterm getMTerm] getName] is not on the macro edge"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $stub_layer ROUTED
        $encoder addPoint $end $y
        $encoder addPoint $centre $y
        $encoder end
        incr stubs
    }
}
puts "unconnected macro pins given a stub: $stubs"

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
# Repair slew on the extracted wires first, since timing repair can leave a small buffer on a
# net that spans both macro rows (0.43 ns against the 0.32 ns limit at SS on 99cd667).
repair_design
repair_timing -setup -setup_margin $routed_setup_margin -max_passes $setup_repair_passes -skip_last_gasp
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

save_step 11_route
