# Aalst-ENC hand-off netlist

source [file join [file dirname [info script]] settings.tcl]
set input $::env(HANDOFF_INPUT)
set views $::env(HANDOFF_VIEWS)
file mkdir $views

# open the routed block
read_db $input/final.odb

# write the netlist without fill
write_verilog -remove_cells $fill_cells $views/$design.v
puts "wrote $views/$design.v"
