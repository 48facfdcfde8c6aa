source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt

save_stage
