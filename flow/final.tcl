# Aalst-ENC fill, final checkpoint and routed report

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_step 11_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# fill the rows and connect every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose

# stop on a supply pin without a net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins have no net"
}

# write the final database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# count what the router left
file delete -force $reports/final_drc.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
if {![file exists $reports/final_drc.rpt]} {
    error "the router wrote no violation report"
}
set file [open $reports/final_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
close $file
set antennas [check_antennas -report_file $reports/antennas_final.txt]

# time with extracted parasitics at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
write_timing_summary $reports/final_timing.txt
foreach clock $clock_nets {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -corner slow -fields {fanout cap slew} \
        -digits 1 > $reports/final_paths_$clock.txt
    report_checks -path_delay min -path_group $clock -group_path_count 5 -corner fast -fields {fanout cap slew} \
        -digits 1 > $reports/final_hold_$clock.txt
}
report_clock_skew -corner slow > $reports/final_skew.txt
report_clock_skew -hold -corner fast >> $reports/final_skew.txt

# count cells and area
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        incr fillers
    } elseif {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
set report [open $reports/final_summary.txt w]
puts $report "cells $cells (fillers $fillers left out)"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report [with_output_to_variable area {report_design_area}][set area]
close $report
puts [read [set file [open $reports/final_summary.txt]]][close $file]
puts [read [set file [open $reports/final_timing.txt]]][close $file]
