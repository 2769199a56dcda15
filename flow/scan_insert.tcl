# Aalst-ENC scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_step 4_grid 0

# free the kept nets while flops are swapped
mark_eco_nets 0

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net on port scan_en"
}

# pair each plain flop with its scan twin of the same size and threshold
set twins [dict create]
foreach {plain scan} $scan_cells {
    foreach flavour {R L SL} {
        dict set twins [string map [list _R _$flavour] $plain] [string map [list _R _$flavour] $scan]
    }
}

# swap the flops, keeping name, place and nets
set swapped 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        if {[regexp {^(DFF|SDF)} $master_name] && ![string match SDF* $master_name]} {
            error "flop [$inst getName] of $master_name has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set twin [$db findMaster [dict get $twins $master_name]]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# let inferred clock gates pass the clock while scan_en is 1
set tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    if {$net ne "NULL"} {
        $enable disconnect
    }
    $enable connect $scan_enable
    incr tied
}
puts "joined $tied clock gates to scan_en"

# remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

mark_eco_nets 1
save_step 5_scan
