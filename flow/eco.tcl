set corners {SS FF}
set clock_tree_built 1
set wires extracted
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# REPAIR ON EXTRACTED WIRES
# The fill leaves the repairs no room, so it is taken out for the rounds and
# placed again ahead of the router's last pass.
remove_fillers
unset_dont_use $hold_cells
repair_routed_block $eco_rounds $eco_setup_margin $eco_hold_margin $tech_rcx \
    $route_min_layer $route_max_layer $route_time_limit
set_dont_use $hold_cells

# FILL AND LAST ROUTE
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $reports/eco_placement.rpt
route_details $reports/eco_drc.rpt $route_min_layer $route_max_layer $route_time_limit
check_antennas -report_file $reports/eco_antennas.rpt
set faults [count_wiring_faults]

# The database is saved before extraction, which drops the router's patches.
save_stage
write_verilog -remove_cells [concat $tap_master $fill_masters] [file rootname $::env(FLOW_OUT)].v

# REPORTS
price_wires
report_stage eco
report_clock_arrivals $reports/eco_sram_clocks.rpt
set out [open $reports/eco_wiring.rpt w]
puts $out "wiring faults $faults"
close $out
