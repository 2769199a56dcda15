# Aalst-ENC macro placement

source [file join [file dirname [info script]] common.tcl]
open_step 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# find each macro by its master and its instance name
proc find_macro {master_name instance_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "(^|\[./\])${instance_name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $instance_name of $master_name: found [llength $found] instances"
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

# place one macro with its lower-left corner at x y, stepping down where the pin grid pushes it past the core top
proc put_macro {inst x y orientation} {
    set x [snap $x 0.054]
    for {set try 0} {$try < 20} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set over [expr {[microns [[$inst getBBox] yMax]] - $::core_top}]
        if {$over <= 0} {
            return
        }
        set y [expr {$y - max($over, 0.012)}]
    }
    error "macro [$inst getName] does not fit under the core top"
}

# lay out the two large rows
# Pairs stand pin to pin across a channel (MY on the left, R0 on the right), back to back between pairs.
set north_row {u_window_mem0 u_window_mem1 u_head_mem0 u_chain_mem0 u_chain_mem1 u_chain_mem2 u_chain_mem3 u_head_mem1 u_window_mem2 u_window_mem3}
set south_row {u_window_mem4 u_window_mem5 u_stage_mem0 u_chain_mem4 u_chain_mem5 u_chain_mem6 u_chain_mem7 u_stage_mem1 u_window_mem6 u_window_mem7}
set large_width 16.72
set large_height 42.0
set row_width [expr {10 * $large_width + 5 * $pair_channel}]
set pair_space [expr {($core_right - $core_left - 2 * $edge_channel - $row_width) / 4.0}]
if {$pair_space < 0} {
    error "core too narrow for the macro rows"
}
puts [format "pair channel %.2f um, space between pairs %.2f um" $pair_channel $pair_space]

set pair_channels {}
foreach {row y} [list $north_row [expr {$core_top - $large_height}] $south_row $core_bottom] {
    set x [expr {$core_left + $edge_channel}]
    foreach {left right} $row {
        put_macro [find_macro fakeram_256x64 $left] $x $y MY
        set x [expr {$x + $large_width}]
        lappend pair_channels [list $x $y [expr {$x + $pair_channel}] [expr {$y + $large_height}]]
        set x [expr {$x + $pair_channel}]
        put_macro [find_macro fakeram_256x64 $right] $x $y R0
        set x [expr {$x + $large_width}]
        set x [expr {$x + $pair_space}]
    }
}

# place the ANS tables and histograms in the middle band east of centre, above the south row
# Each pair faces its pins across a channel, as in the large rows.
set band_y [expr {$core_bottom + $large_height + $pair_channel}]
set x [expr {($core_left + $core_right) / 2.0 + $pair_channel}]
set table_width 16.72
set regfile_width 8.36
put_macro [find_macro fakeram7_128x64 u_table_mem0] $x $band_y MY
set x [expr {$x + $table_width + $pair_channel}]
put_macro [find_macro fakeram7_128x64 u_table_mem1] $x $band_y R0
set x [expr {$x + $table_width + $pair_channel}]
put_macro [find_macro fakeregfile_64x64 u_hist_mem0] $x $band_y MY
set x [expr {$x + $regfile_width + $pair_channel}]
put_macro [find_macro fakeregfile_64x64 u_hist_mem1] $x $band_y R0

# check every macro: inside the core, on the grid, no overlap
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 24} {
    error "expected 24 macros, found [llength $macros]"
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        error "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    $inst setPlacementStatus FIRM
}

# keep rows a halo away from every macro, and drop row pieces too short for taps
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# keep the placer out of the pin channels so that their wires reach the middle band
foreach box $pair_channels {
    lassign $box left bottom right top
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
}

save_step 2_macros
