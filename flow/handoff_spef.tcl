# Aalst-ENC hand-off parasitics

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set handoff $build/handoff
file mkdir $handoff

# open the routed block
read_db $build/final.odb

# extract with the platform's rules
# The rules hold one process model, so this one file serves the slow, typical and fast timing views alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$design.spef
puts "wrote $handoff/$design.spef"
