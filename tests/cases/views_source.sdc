create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set_input_delay {*}$clk_edge -max 250 [get_ports {drain_req_valid drain_req_slot[*] drain_req_row[*] drain_req_last}]
set_input_delay {*}$clk_edge -min 0 [get_ports {drain_req_valid drain_req_slot[*] drain_req_row[*] drain_req_last}]
