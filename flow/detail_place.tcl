# Aalst-ENC repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
open_step 7_stitch
set_dont_use $placement_dont_use_cells
set block [ord::get_db_block]

# buffer the ports, then repair slew, load and fanout, which also builds the scan_en tree
estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design

# connect the new cells to the supplies
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_step 8_detail
