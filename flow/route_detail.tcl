set corners {SS FF}
set clock_tree_built 1
set wires global
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# FILL
# Fillers and decaps go in ahead of the router, so that it sees their metal.
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $reports/route_detail_placement.rpt

# DETAILED ROUTE
route_details $reports/route_detail_drc.rpt $route_min_layer $route_max_layer $route_time_limit
check_antennas -report_file $reports/route_detail_antennas.rpt
set faults [count_wiring_faults]

# The database is saved before extraction, which drops the router's patches.
save_stage

# REPORTS
set wires extracted
price_wires
report_stage route_detail
report_wire_length -summary -detailed_route > $reports/route_detail_wires.rpt
report_clock_arrivals $reports/route_detail_sram_clocks.rpt
set out [open $reports/route_detail_wiring.rpt w]
puts $out "wiring faults $faults"
close $out
