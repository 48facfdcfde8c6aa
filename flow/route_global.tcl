set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
set wires global
price_wires
# No hold repair of its own here. On global routes the small leaf buffers
# of the tree read up to 20 ps slower than once extracted, and such a repair
# padded input paths that did not need it. The setup repair still mends the
# hold misses that it meets.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $reports/route_global_placement.rpt

# The repairs moved cells, so their nets are routed again.
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose
check_antennas -report_file $reports/route_global_antennas.rpt

# REPORTS
price_wires
report_stage route_global
report_wire_length -summary -global_route > $reports/route_global_wires.rpt
report_clock_arrivals $reports/route_global_sram_clocks.rpt

save_stage
