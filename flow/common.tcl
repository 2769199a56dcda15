# Aalst-ENC common set-up for every layout step

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# read the slow-corner libraries, or both corners where the step asks for them
if {[info exists both_corners]} {
    define_corners {*}$corners
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    # The macros have a typical view only, so it stands in at both corners under the SDC's 10% derate.
    foreach corner $corners {
        foreach lib $::env(MACRO_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# open the previous checkpoint and its constraints
proc open_step {name {constraints 1}} {
    read_db $::build/$name.odb
    if {$constraints} {
        read_constraints
    }
}

proc read_constraints {} {
    set ::env(SDC_TEST_PINS_FREE) 1
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that drop analysis can run.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
    set_opt_config -area_per_period $::area_per_period
}

# mark or free the late changes' kept nets, found by the last level of their names
proc mark_eco_nets {value} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {\.([a-z_]+)(\\?\[[0-9]+\\?\])?$} [$net getName] -> last]
            && [lsearch -exact $::eco_kept_nets $last] >= 0} {
            $net setDoNotTouch $value
            incr count
        }
    }
    return $count
}

# write this step's checkpoint
proc save_step {name} {
    write_db $::build/$name.odb
    puts "saved $::build/$name.odb"
}

# summarize setup and hold per clock and corner, over the failing endpoints of each path group
proc write_timing_summary {file} {
    set summary [open $file w]
    puts $summary [format "%-10s %-6s %10s %12s %8s %10s %8s" clock corner wns_ps tns_ps failing hold_ps failing]
    foreach clock $::clock_nets {
        foreach corner $::corners {
            set figures [list $clock $corner]
            foreach delay {max min} {
                set worst [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1 -corner $corner]
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 0 -corner $corner] {
                    set total [expr {$total + [$path slack]}]
                    incr failing
                }
                set slack [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "nan"}]
                if {$delay eq "max"} {
                    lappend figures $slack [sta::time_sta_ui $total] $failing
                } else {
                    lappend figures $slack $failing
                }
            }
            puts $summary [format "%-10s %-6s %10.1f %12.1f %8d %10.1f %8d" {*}$figures]
        }
    }
    close $summary
}
