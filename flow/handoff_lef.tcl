# Aalst-ENC abstract LEF

source [file join [file dirname [info script]] settings.tcl]
set input $::env(HANDOFF_INPUT)
set views $::env(HANDOFF_VIEWS)
file mkdir $views

# open the routed block
read_db $input/final.odb

# write the pins and a whole-die blockage on each layer in use
# Signals use M1 to M7 and the grid M8 and M9, so a top routes around the block and joins its supply pins on M9.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "wrote $views/$design.lef"
