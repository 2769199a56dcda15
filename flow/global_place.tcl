# Aalst-ENC global placement

source [file join [file dirname [info script]] common.tcl]
open_step 5_scan
set_dont_use $placement_dont_use_cells

# place timing-driven, with the pins fixed
global_placement -timing_driven -density $place_density

save_step 6_global
