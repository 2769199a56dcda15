# Aalst-ENC abstract LEF

source [file join [file dirname [info script]] settings.tcl]
set build $::env(FLOW_BUILD)
set handoff $build/handoff
file mkdir $handoff

# open the routed block
read_db $build/final.odb

# write the pins and a whole-die blockage on each layer in use
# Signals use M1 to M7 and the grid M8 and M9, so a top routes around the block and joins its supply pins on M9.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
puts "wrote $handoff/$design.lef"
