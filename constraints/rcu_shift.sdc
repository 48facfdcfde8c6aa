# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Shift mode holds test_mode and scan_en high. Both resets stay released while
# the chains shift, and test_mode takes them past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n presetn}]

# The tester drives and samples the chains at half the shift period.
set scan_budget_clk 5000
set scan_budget_pclk 5000
source [file join [file dirname [info script]] rcu_common.sdc]
