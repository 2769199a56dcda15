# Aalst-ENC clock tree and timing repair

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
open_step 8_detail
set block [ord::get_db_block]
set reports $build/reports
set_wire_rc -clock -layer $clock_wire_layer

# take the macro clock pins off the clock nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

# build both trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# find the leaf nets of the buffer tree below a net
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    incr buffers
                }
            }
        }
        if {!$buffers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# give each macro clock pin a buffer of its own, fed from the input of the nearest leaf buffer of its tree
# A macro hung on a leaf net directly loads that leaf with 25 fF and up to 100 um of wire, which made it 250 ps late.
set db [ord::get_db]
set macro_buffer_master [$db findMaster $macro_clock_buffer]
set macro_buffers {}
set count 0
foreach {iterm net} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [tree_leaves $net] {
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set leaf_buffer [$best getInst]
    if {![regexp {^BUFx} [[$leaf_buffer getMaster] getName]]} {
        # no tree below this net: take the net itself
        $iterm connect $net
        puts "$name on [$net getName] directly"
        continue
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$count]
    set clock_net [odb::dbNet_create $block macro_clock_net_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer $iterm $net
    puts [format "%s on a buffer fed from %s, %.1f um from the leaf buffer" $name [$feed getName] [ord::dbu_to_microns $best_distance]]
    incr count
}

# legalize the tree and the macro clock buffers
global_connect
detailed_placement
check_placement

# time with the tree built, so that the port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# find the slow-corner clock arrival at a pin, midway between early and late
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc macro_offset {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    expr {[slow_arrival $pin] - $::register_mean($clock)}
}

# list the nets of the buffer tree below a net, with their drivers
proc tree_nets {net} {
    set found [list $net [driver_of $net]]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {![regexp {^BUFx} [[$inst getMaster] getName]] || [string match macro_clock_buffer_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            lappend found [$output getNet] $output
            lappend pending [$output getNet]
        }
    }
    return $found
}

# feed each macro clock buffer from the nearby tree net whose arrival brings the pin closest to its registers' mean
# The SRAM pins face the pin channels, where no registers stand, so the nearest leaf can be 100 um away or on a short branch.
# Each round looks further for the pins still off, because the estimate of a far feed is rough.
foreach clock $clock_nets {
    set register_mean($clock) [mean_clock_arrival $clock slow]
    puts [format "%s: mean register arrival %.1f ps" $clock $register_mean($clock)]
}
set feed_arrivals [dict create]
foreach reach $macro_feed_reach {
    set moves {}
    foreach {buffer iterm root} $macro_buffers {
        set input [$buffer findITerm A]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set mean $register_mean([get_name [lindex [get_property $pin clocks] 0]])
        set offset [expr {[slow_arrival $pin] - $mean}]
        if {abs($offset) <= $macro_clock_tolerance} continue
        set feed_driver [driver_of [$input getNet]]
        set stage [expr {$offset + $mean - [slow_arrival [get_pins [[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]]]}]
        lassign [$iterm getAvgXY] found x y
        set best [$input getNet]
        set best_error [expr {abs($offset)}]
        foreach {net output} [tree_nets $root] {
            if {$output eq "" || [$output getInst] eq "NULL"} continue
            lassign [$output getAvgXY] found net_x net_y
            if {abs($net_x - $x) + abs($net_y - $y) > [ord::microns_to_dbu $reach]} continue
            set key [$output getId]
            if {![dict exists $feed_arrivals $key]} {
                dict set feed_arrivals $key [slow_arrival [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]]
            }
            set error [expr {abs([dict get $feed_arrivals $key] + $stage - $mean)}]
            if {$error < $best_error - 2.0} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne [$input getNet]} {
            lappend moves $input [$input getNet] $iterm $offset
            $input disconnect
            $input connect $best
        }
    }
    estimate_parasitics -placement
    set feed_arrivals [dict create]

    # take back a move that left its pin further off
    foreach {input feed iterm offset} $moves {
        if {abs([macro_offset $iterm]) > abs($offset)} {
            $input disconnect
            $input connect $feed
        }
    }
    estimate_parasitics -placement
}
# drive a pin that is still late from beside its feed, with a larger buffer
# A far feed leaves the long wire on the feed net, behind a driver that also serves its own leaves.
set late_master [$db findMaster $macro_clock_late_buffer]
foreach {buffer iterm root} $macro_buffers {
    set offset [macro_offset $iterm]
    if {$offset <= $macro_clock_tolerance} continue
    set master [$buffer getMaster]
    lassign [$buffer getLocation] x y
    lassign [[driver_of [[$buffer findITerm A] getNet]] getAvgXY] found feed_x feed_y
    $buffer swapMaster $late_master
    $buffer setLocation $feed_x $feed_y
    estimate_parasitics -placement
    if {[macro_offset $iterm] >= $offset} {
        $buffer swapMaster $master
        $buffer setLocation $x $y
        estimate_parasitics -placement
    }
}
foreach {buffer iterm root} $macro_buffers {
    puts [format "%s/%s on %s, %+.1f ps from its registers" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[$buffer findITerm A] getNet] getName] [macro_offset $iterm]]
}

# list the register clock pins below a clock gate, through the tree's buffers
proc gated_clock_pins {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc setup_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -corner slow {*}$args]
    if {![llength $paths]} {
        return 1e30
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# delay the clock of each gate whose enable misses setup, one buffer a round
# The delay stops where the enable meets setup, where the gated registers would leave the window
# around the mean arrival, or where the paths from them would lose their margin.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set delayed [dict create]
for {set round 0} {$round < $gate_delay_rounds} {incr round} {
    set inserted 0
    foreach gate $gates {
        set name [$gate getName]
        set enable_slack [setup_slack -to [get_pins $name/ENA]]
        if {$enable_slack >= 0} continue
        set registers [gated_clock_pins $gate]
        if {![llength $registers]} continue
        set clock [get_name [lindex [get_property [lindex $registers 0] clocks] 0]]
        set latest [tcl::mathfunc::max {*}[lmap pin $registers {slow_arrival $pin}]]
        set room [expr {$register_mean($clock) + $gate_window - $latest}]
        set ahead [expr {[setup_slack -from $registers] - $gate_slack_margin}]
        if {min(-$enable_slack, $room, $ahead) < $gate_delay_step} continue
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        insert_buffer -buffer_cell $gate_delay_buffer -load_pins [get_pins $name/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name gate_delay -net_name gate_delay_net
        [$clock_pin getNet] setSigType CLOCK
        dict incr delayed $name
        incr inserted
    }
    estimate_parasitics -placement
    puts "clock gate delay round [expr {$round + 1}]: $inserted buffers"
    if {!$inserted} break
}
puts "clock gates delayed: [dict size $delayed], buffers: [tcl::mathop::+ 0 {*}[dict values $delayed]]"

report_clock_skew > $reports/cts_skew.txt
write_timing_summary $reports/cts_before_repair.txt
puts [read [set file [open $reports/cts_before_repair.txt]]][close $file]

# repair setup within a few passes, since the RTL misses by far more than repair can recover
set start [clock seconds]
set cells_before [llength [$block getInsts]]
repair_timing -setup -max_passes $setup_repair_passes -skip_last_gasp
puts "setup repair: [expr {[clock seconds] - $start}] s, [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# repair hold at both corners
set start [clock seconds]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold repair: [expr {[clock seconds] - $start}] s, [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement
global_connect

# report the repaired tree
estimate_parasitics -placement
write_timing_summary $reports/cts_timing.txt
puts [read [set file [open $reports/cts_timing.txt]]][close $file]
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold -corner fast >> $reports/cts_skew.txt

save_step 9_cts
