source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so no port
# meets logic directly. test_mode is constant in both modes and needs none.
buffer_ports -inputs -outputs

# REPAIR
# repair_design also builds the buffer tree of scan_en, whose net reaches
# every scan flop and clock gate.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $reports/detail_place_placement.rpt

# REPORTS
estimate_parasitics -placement
report_stage detail_place

save_stage
