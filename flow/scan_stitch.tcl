# Aalst-ENC scan chains by location

source [file join [file dirname [info script]] common.tcl]
open_step 6_global 0

# free the kept nets while the chains are stitched
mark_eco_nets 0

set block [ord::get_db_block]
set db [ord::get_db]

# follow a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# position along a Hilbert curve over a 1024 by 1024 grid
proc hilbert {x y} {
    set distance 0
    for {set span 512} {$span > 0} {set span [expr {$span / 2}]} {
        set rx [expr {($x & $span) > 0}]
        set ry [expr {($y & $span) > 0}]
        set distance [expr {$distance + $span * $span * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {1023 - $x}]
                set y [expr {1023 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $distance
}

# name a register without the cell kind that synthesis appends
proc register_name {name} {
    return [regsub {\$.*$} $name ""]
}

# sort the scan flops by clock domain
set die [$block getDieArea]
set scale [expr {1023.0 / max([$die xMax], [$die yMax])}]
set domains [dict create core_clk {} fab_clk {}]
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict set flops [register_name [$inst getName]] $inst
    dict lappend domains $clock $inst
}

# keep each synchronizer's first stage in front of its second, so that no chain ends on a first stage
proc second_stage {name} {
    if {![regexp {^(.*[./])stage1((\\?\[[0-9]+\\?\])?)$} [register_name $name] -> head tail]} {
        return ""
    }
    return "${head}stage2$tail"
}

set chain_ports [dict create fab_clk [list 0 $scan_fabric_chains] core_clk [list $scan_fabric_chains $scan_chains]]
set longest 0
set summary {}
dict for {clock members} $domains {
    set seconds [dict create]
    foreach inst $members {
        set partner [second_stage [$inst getName]]
        if {$partner ne ""} {
            if {![dict exists $flops $partner]} {
                error "synchronizer stage [$inst getName] has no second stage"
            }
            dict set seconds $partner [register_name [$inst getName]]
        }
    }
    set units {}
    foreach inst $members {
        set name [$inst getName]
        if {[dict exists $seconds [register_name $name]]} continue
        set unit [list $inst]
        set partner [second_stage $name]
        if {$partner ne ""} {
            lappend unit [dict get $flops $partner]
        }
        lassign [$inst getLocation] x y
        lappend units [list [hilbert [expr {int($x * $scale)}] [expr {int($y * $scale)}]] $unit]
    }
    set units [lsort -integer -index 0 $units]

    # cut the curve into chains of equal length
    lassign [dict get $chain_ports $clock] first_port end_port
    set chain_count [expr {$end_port - $first_port}]
    set total [llength $members]
    set target [expr {int(ceil(double($total) / $chain_count))}]
    # Go on past the limit so that placement and timing can still be judged; the floorplan check fails such chains.
    if {$target > $scan_max_length} {
        puts "warning: $clock needs chains of $target flops, more than $scan_max_length"
    }
    set chain $first_port
    set cells {}
    set chains {}
    foreach unit $units {
        if {[llength $cells] >= $target && [llength $chains] < $chain_count - 1} {
            lappend chains $cells
            set cells {}
        }
        lappend cells {*}[lindex $unit 1]
    }
    lappend chains $cells

    # stitch each chain from scan_in to scan_out
    foreach cells $chains {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $net
        }
        foreach inst $cells {
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_tail_[$inst getId]"]
                $output connect $net
            }
        }

        # drive scan_out through a buffer in place of its constant
        set port_net [$out_port getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set source_net [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                if {$source_net ne "NULL" && [llength [$source_net getITerms]] == 1} {
                    set tie [[lindex [$source_net getITerms] 0] getInst]
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $source_net
                }
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        lassign [[lindex $cells end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]

        lappend summary [list $chain $clock [llength $cells]]
        set longest [expr {max($longest, [llength $cells])}]
        incr chain
    }
}

# report the chains
set report [open $build/reports/scan_chains.txt w]
puts $report "chain clock flops"
foreach row $summary {
    puts $report [join $row " "]
}
close $report
puts "stitched [llength $summary] chains, longest $longest flops"

mark_eco_nets 1
save_step 7_stitch
