# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Functional mode holds test_mode and scan_en low, so the reset synchronizers
# drive the resets and every scan flop captures its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_budget_clk 286
set scan_budget_pclk 2000
source [file join [file dirname [info script]] rcu_common.sdc]

# RESET INPUTS
# rst_n and presetn are asserted asynchronously and released through the
# reset synchronizers of both clocks, so they belong to neither clock. The
# bound keeps each reset net within one clk period, and hold is not checked
# because the release is synchronized again at every destination.
set_max_delay 700 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
