# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical Liberty only, so its delays carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# INGRESS PORTS
set ingress_in [get_ports {in_valid[*] in_tag[*] in_data[*]}]
set_input_delay {*}$clk_edge -max 320 $ingress_in
set_input_delay {*}$clk_edge -min 0 $ingress_in
set_output_delay {*}$clk_edge -max 320 [get_ports {in_credit[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {in_credit[*]}]

# DESCRIPTOR PORT
set descriptor_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$clk_edge -max 320 $descriptor_in
set_input_delay {*}$clk_edge -min 0 $descriptor_in
set_output_delay {*}$clk_edge -max 320 [get_ports desc_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports desc_ready]

# DRAIN AND RELEASE PORTS
set drain_in [get_ports {drain_req_valid drain_req_slot[*] drain_req_row[*] drain_req_last}]
set_input_delay {*}$clk_edge -max 250 $drain_in
set_input_delay {*}$clk_edge -min 0 $drain_in
set drain_out [get_ports {drain_row_valid drain_row_error drain_row_data[*] release_valid release_slot[*]}]
set_output_delay {*}$clk_edge -max 285 $drain_out
set_output_delay {*}$clk_edge -min 0 $drain_out

# APB PORT
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$pclk_edge -max 2500 $apb_in
set_input_delay {*}$pclk_edge -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_edge -max 2500 $apb_out
set_output_delay {*}$pclk_edge -min 0 $apb_out

# SCAN PORTS
# Chains 0 to 15 run on clk and chain 16 on pclk.
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_in_clk "scan_in\[$chain\]"
    lappend scan_out_clk "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max $scan_budget_clk [get_ports $scan_in_clk]
set_input_delay {*}$clk_edge -min 0 [get_ports $scan_in_clk]
set_output_delay {*}$clk_edge -max $scan_budget_clk [get_ports $scan_out_clk]
set_output_delay {*}$clk_edge -min 0 [get_ports $scan_out_clk]
set_input_delay {*}$pclk_edge -max $scan_budget_pclk [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_edge -max $scan_budget_pclk [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[16]}]

# CLOCK CROSSINGS
# Every path between clk and pclk ends at a two-flop synchronizer or at a
# register that loads held APB address, data or read data only after the
# synchronized toggle. Hold is therefore not checked, and the setup bound of
# 700 ps, just under the clk period, keeps the held data settled before the
# toggle that qualifies it has passed its synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
