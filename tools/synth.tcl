# Aalst-ENC synthesis with gatesyn

set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# read libraries, RVT first for the units
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# bar cells without a scan twin, latches and the platform's congested sizes
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# read the RTL
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# keep registers by name for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fab_rst_n}

# infer clock gates on the ICG cell
set_clock_gating -cells ICGx1_ASAP7_75t_R

# hold back threshold flavours with the leakage price
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
