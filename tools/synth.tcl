source $::env(FLOW_SETTINGS)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so it gives the units and the default flavour. SLVT follows
# for the paths that need it, and the macro view is last.
foreach lib [concat [corner_libs $synth_corner $flavours] [list $macro_lib]] {
    read_liberty $lib
}
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low

# DESIGN RULES
# Registers keep their names and polarity, so that the scan swap, equivalence
# and the sign-off register check all pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $::env(SYNTH_TOP) -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$::env(SYNTH_RTL)

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$::env(SYNTH_TOP).v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
