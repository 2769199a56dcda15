# Aalst-ENC hand-off parasitics of one corner

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set input $::env(HANDOFF_INPUT)
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
file mkdir $views

# open the routed block
read_db $input/final.odb

# extract with the platform's rules, as the final step does
# The rules hold a single process model, so every corner takes model 0 and the three files carry equal values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
puts "wrote $views/${design}_$corner.spef"
