# Aalst-ENC hand-off netlist

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set handoff $build/handoff
file mkdir $handoff

# open the routed block
read_db $build/final.odb

# write the netlist without fill
write_verilog -remove_cells $fill_cells $handoff/$design.v
puts "wrote $handoff/$design.v"
