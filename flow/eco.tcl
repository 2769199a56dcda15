# Aalst-ENC late change on a routed database

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints

# free the kept nets, whose loads the change may move
puts "[mark_eco_nets 0] late-change nets freed"
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports
set name $::env(ECO_NAME)

# note where every cell stands before the change
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "[dict size $start_places] cells before the change"

# take out the fill, which covers every free site of the routed rows
remove_fillers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# find the net that a cone line names
proc source_net {words} {
    set kind [lindex $words 0]
    switch $kind {
        net {
            set net [$::block findNet [lindex $words 1]]
        }
        port {
            set port [$::block findBTerm [lindex $words 1]]
            if {$port eq "NULL"} {
                error "no port [lindex $words 1]"
            }
            set net [$port getNet]
        }
        pin {
            lassign [lrange $words 1 2] inst_name pin
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "no cell $inst_name in the database, so its output $pin cannot be reached"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "${::name}_[regsub -all {\W} $inst_name {}]_$pin"]
                $iterm connect $net
            }
        }
        default {
            error "cannot read the source '$words'"
        }
    }
    if {$net eq "NULL"} {
        error "no net for '$words'"
    }
    return $net
}

# read the cones
set file [open $::env(ECO_CONES)]
set lines [split [read $file] "\n"]
close $file

# pair each plain flop with its scan twin
set twins [dict create]
foreach {plain scan} $scan_cells {
    foreach flavour {R L SL} {
        dict set twins [string map [list _R _$flavour] $plain] [string map [list _R _$flavour] $scan]
    }
}

# create the new cells and their output nets
set new_cells {}
set new_registers {}
set touched [dict create]
foreach line $lines {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        cell - register {
            lassign [lrange $words 1 2] inst_name master_name
            if {[lindex $words 0] eq "register"} {
                if {![dict exists $twins $master_name]} {
                    error "new register $inst_name of $master_name has no scan twin"
                }
                set master_name [dict get $twins $master_name]
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            lappend new_cells $inst
            if {[lindex $words 0] eq "register"} {
                lappend new_registers $inst
            }
        }
        drive {
            lassign [lrange $words 1 3] inst_name pin net_name
            set net [odb::dbNet_create $block $net_name]
            [[$block findInst $inst_name] findITerm $pin] connect $net
            dict set touched $net_name 1
        }
    }
}

# connect the new cells' inputs
foreach line $lines {
    set words [split [string trim $line]]
    if {[lindex $words 0] ne "connect"} continue
    lassign [lrange $words 1 2] inst_name pin
    set net [source_net [lrange $words 3 end]]
    [[$block findInst $inst_name] findITerm $pin] connect $net
    dict set touched [$net getName] 1
}

# move the loads of each replaced function, and rewire the changed register inputs
set freed {}
set rewired 0
foreach line $lines {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        replace {
            set old [source_net [lrange $words 1 3]]
            set new [source_net [lrange $words 4 end]]
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $new
                incr rewired
            }
            foreach bterm [$old getBTerms] {
                error "replaced net [$old getName] reaches port [$bterm getName]"
            }
            lappend freed [$old getName]
            dict set touched [$old getName] 1
            dict set touched [$new getName] 1
        }
        rewire {
            lassign [lrange $words 1 2] inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "no register $inst_name"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            set new [source_net [lrange $words 3 end]]
            $iterm disconnect
            $iterm connect $new
            incr rewired
            if {$old ne "NULL"} {
                lappend freed [$old getName]
                dict set touched [$old getName] 1
            }
            dict set touched [$new getName] 1
        }
        output {
            error "a changed output port ([lindex $words 1]) is not handled by this script"
        }
    }
}
puts "created [llength $new_cells] cells, [llength $new_registers] of them registers; moved $rewired loads"

# sweep the gates that nothing reads any more
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed {}
while {[llength $freed]} {
    set net [$block findNet [lindex $freed end]]
    set freed [lrange $freed 0 end-1]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver isBlock]} continue
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL)} $master_name]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
            lappend freed [$input getName]
            dict set touched [$input getName] 1
        }
    }
    lappend removed [$driver getName]
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "swept [llength $removed] gates that nothing reads"

# place each new cell at the middle of the cells it joins, new ones by their last estimate
# On a net of more than eight pins only the driver counts, since its loads spread over the die.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wide [expr {[llength [$net getITerms]] > 8}]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            if {$wide && ![$other isOutputSignal]} continue
            lappend points [$cell getLocation]
        }
    }
    return $points
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set points [neighbours $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]
        $inst setPlacementStatus PLACED
    }
}

# clock each new register from the leaf net of the nearest register of its clock
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            return "[$driver getName]/GCLK"
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set registers {}
set new_names [dict create]
foreach inst $new_registers {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
        lappend registers $inst
    }
}
proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set distance 1e30
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $other
        }
    }
    return $best
}
foreach inst $new_registers {
    set clock [[$inst findITerm CLK] getNet]
    set root [clock_root $clock]
    set peers {}
    foreach other $registers {
        if {[clock_root [[$other findITerm CLK] getNet]] eq $root} {
            lappend peers $other
        }
    }
    if {![llength $peers]} {
        error "no placed register shares the clock $root of [$inst getName]"
    }
    set peer [nearest $inst $peers]
    set leaf [[$peer findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    if {$clock ne $leaf && ![has_loads $clock]} {
        dict unset touched [$clock getName]
        odb::dbNet_destroy $clock
    }
    dict set touched [$leaf getName] 1
    puts "[$inst getName] clocked from [$leaf getName] beside [$peer getName] ($root)"
}

# splice each new register into the chain of its neighbour, ahead of it
proc chain_of {inst} {
    set steps 0
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match SDF* [[$driver getMaster] getName]] ? "SI" : "A"}]
        set net [[$driver findITerm $input] getNet]
        if {[incr steps] > 20000} {
            return ""
        }
    }
    return ""
}
set chain_lengths [dict create]
set file [open $::env(ECO_CHAINS)]
gets $file
while {[gets $file row] >= 0} {
    if {[llength $row] == 3} {
        dict set chain_lengths [lindex $row 0] $row
    }
}
close $file
set scan_enable [$block findNet scan_en]
foreach inst $new_registers {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set peers {}
    foreach other $registers {
        if {[clock_root [[$other findITerm CLK] getNet]] eq $root} {
            lappend peers $other
        }
    }
    set peer [nearest $inst $peers]
    set chain [chain_of $peer]
    if {$chain eq ""} {
        error "[$peer getName] is on no chain that starts at a scan_in port"
    }
    lassign [dict get $chain_lengths $chain] number clock flops
    if {$flops + 1 > $scan_max_length} {
        error "chain $chain would hold [expr {$flops + 1}] flops, over $scan_max_length"
    }
    set shift_in [[$peer findITerm SI] getNet]
    [$inst findITerm SI] connect $shift_in
    set shift_out [[$inst findITerm QN] getNet]
    [$peer findITerm SI] disconnect
    [$peer findITerm SI] connect $shift_out
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    foreach net [list $shift_in $shift_out [[$peer findITerm SE] getNet]] {
        dict set touched [$net getName] 1
    }
    dict set chain_lengths $chain [list $number $clock [expr {$flops + 1}]]
    puts "[$inst getName] joins chain $chain ahead of [$peer getName], which now holds [expr {$flops + 1}] flops"
}
set file [open $reports/scan_chains.txt w]
puts $file "chain clock flops"
foreach chain [lsort -integer [dict keys $chain_lengths]] {
    puts $file [join [dict get $chain_lengths $chain] " "]
}
close $file

# legalize the new cells with every other cell held in place
proc hold_placement {status} {
    if {$status eq "PLACED"} {
        foreach inst $::held {
            $inst setPlacementStatus PLACED
        }
        set ::held {}
        return
    }
    set movable [dict create]
    foreach inst $::new_cells {
        dict set movable [$inst getName] 1
    }
    # A resized cell may have grown, so it moves too.
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $::start_places $inst_name] && [lindex [dict get $::start_places $inst_name] 3] ne [[$inst getMaster] getName]} {
            dict set movable $inst_name 1
        }
    }
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend ::held $inst
        }
    }
}
set held {}
global_connect
hold_placement LOCKED
detailed_placement
hold_placement PLACED
check_placement

# route the changed nets
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# time the changed layout on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before_repair.spef
foreach corner $corners {
    read_spef -corner $corner $build/eco_before_repair.spef
}
write_timing_summary $reports/eco_before_repair.txt
puts [read [set file [open $reports/eco_before_repair.txt]]][close $file]
file delete $build/eco_before_repair.spef

# mend only the paths that the change reached, by sizing and buffering
# Every cell that the repair neither adds nor resizes is held in place while its cells are legalized.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
# Pay far more area a step than the base, since only the cells on the paths that the change reached are resized.
set_opt_config -area_per_period 100
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_placing_again
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
    }
}
global_connect
hold_placement LOCKED
detailed_placement
hold_placement PLACED
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# fill the rows again and connect every supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose

# write the revision's database, DEF and netlist
# keep the remaining boundary nets for the next change
mark_eco_nets 1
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

# count the cells that the change added, removed, resized and moved
set added 0
set moved 0
set resized 0
set present [dict create]
set file [open $reports/eco_cells.tsv w]
puts $file "cell\tmaster\tchange"
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $fill_cells} continue
    set inst_name [$inst getName]
    dict set present $inst_name 1
    if {![dict exists $start_places $inst_name]} {
        incr added
        puts $file "$inst_name\t$master_name\tadded"
        continue
    }
    lassign [dict get $start_places $inst_name] x y orient start_master
    if {$start_master ne $master_name} {
        incr resized
        puts $file "$inst_name\t$master_name\tresized from $start_master"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts $file "$inst_name\t$master_name\tmoved"
    }
}
set gone 0
dict for {inst_name place} $start_places {
    if {![dict exists $present $inst_name]} {
        incr gone
        puts $file "$inst_name\t[lindex $place 3]\tremoved"
    }
}
close $file

# name the removed and moved cells and the new registers for the sign-off's frozen check
set named {}
set file [open $reports/eco_cells.tsv]
gets $file
while {[gets $file row] >= 0} {
    lassign [split $row "\t"] inst_name master_name change
    if {$change in {removed moved}} {
        lappend named "'$inst_name'"
    }
}
close $file
foreach inst $new_registers {
    lappend named "'[$inst getName]'"
}
set file [open $build/frozen_except.toml w]
# write the names as literal strings, since database names escape their brackets
puts $file "# Generated by flow/eco.tcl: the cells that $name removes or moves, and its new registers"
puts $file "\[frozen\]"
puts $file "except = \[[join $named {, }]\]"
close $file

set report [open $reports/eco_summary.txt w]
puts $report "$name: cells added $added, moved $moved, resized $resized, removed $gone"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
puts [read [set file [open $reports/eco_summary.txt]]][close $file]
