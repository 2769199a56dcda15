# Aalst-ENC placed timing at the slow corner

source [file join [file dirname [info script]] common.tcl]
open_step 8_detail
set reports $build/reports
estimate_parasitics -placement

# list gaps in the constraints
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/constraint_gaps.txt

# summarize setup and hold per clock, over the failing endpoints of its path group
set summary [open $reports/timing_summary.txt w]
puts $summary [format "%-10s %10s %12s %8s %10s" clock wns_ps tns_ps failing hold_ps]
foreach clock $clock_nets {
    set worst [[lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
        incr failing
    }
    set hold [[lindex [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] 0] slack]
    puts $summary [format "%-10s %10.1f %12.1f %8d %10.1f" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [sta::time_sta_ui $hold]]
}
close $summary

# write the worst paths of each clock
foreach clock $clock_nets {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout cap slew} \
        -digits 1 > $reports/paths_$clock.txt
}

# count the failing endpoints of each unit
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [$path pin]]
    set unit [join [lrange [split $name .] 0 end-1] .]
    if {$unit eq ""} {
        set unit top
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0]
    }
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [expr {$count + 1}] [expr {min($worst, [sta::time_sta_ui [$path slack]])}]]
}
set report [open $reports/failing_units.txt w]
puts $report [format "%-48s %8s %10s" unit failing worst_ps]
foreach {unit figures} [lsort -stride 2 -integer -decreasing -index {1 0} $units] {
    puts $report [format "%-48s %8d %10.1f" $unit {*}$figures]
}
close $report
report_tns > $reports/tns.txt
report_wns > $reports/wns.txt

# count the scan_en tree and the threshold mix
set block [ord::get_db_block]
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
set report [open $reports/cells.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report

# stop on a supply pin that repair left without a net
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

# write the placed design for the checks
write_def $build/placed.def
write_verilog $build/placed.v
