# Aalst-ENC taps and power grid

source [file join [file dirname [info script]] common.tcl]
open_step 3_pins

# cut the rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing 0.128 -pitch $strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart because the stock arrays break the kit's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart because the stock arrays break the kit's via spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids: denser M5 straps over the macros' M4 supply pins
# A 256x64 macro draws 4.3 W/mm2 and a register file 6.4, against about 3 for logic.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 2.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_strap_pitch -offset 2.0
# Give every macro its own M7 pair, because the core's M7 straps miss a macro narrower than their pitch.
add_pdn_stripe -grid memories -layer M7 -width $strap_width -spacing 0.128 -pitch $macro_m7_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# stop on any supply pin without a net, and on a grid in pieces
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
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
check_power_grid -net VDD
check_power_grid -net VSS

save_step 4_grid
