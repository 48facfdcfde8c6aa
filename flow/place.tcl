source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl

set block [ord::get_db_block]

# FIRST PASS
# Cells are spread once without the pins, which then follow the order of the
# cells that they drive or load along their own edge.
global_placement -skip_io -density $place_density -pad_left $place_pad -pad_right $place_pad

# PINS
foreach {edge layer patterns} [list \
        west $pin_layer_side {in_* desc_*} \
        east $pin_layer_side {drain_* release_*} \
        north $pin_layer_north {apb_* pclk presetn clk rst_n test_mode scan_*}] {
    spread_pins [order_by_cells [edge_ports $patterns] $edge] $edge $layer
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
report_worst_slack -max > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt

save_stage
