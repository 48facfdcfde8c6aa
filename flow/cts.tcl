set corners {SS FF}
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl

set block [ord::get_db_block]

# Clock wires are priced on M5, where the tree runs, in place of the
# platform's average clock layer, which is more than twice as resistive.
set_wire_rc -clock -layer $cts_wire_layer

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them far from their input registers. Their clock pins leave the net for the
# build and get taps of their own on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    [$inst findITerm clk] disconnect
}

# TREE
estimate_parasitics -placement
build_clock_tree $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

# INPUT REGISTER CLOCKS
set report [open $reports/cts_input_registers.rpt w]
advance_input_registers clk $input_register_lead $input_register_floor $report
close $report

# SRAM CLOCK TAPS
set report [open $reports/cts_sram_clocks.rpt w]
tap_sram_clocks $srams clk $sram_clock_lead $sram_clock_buffer 8 $report
close $report

# SCAN CHAINS IN TREE ORDER
# The chains are stitched again in the order of the tree, so that shift
# paths run between flops of one leaf or of near branches.
set record [open [file dirname $::env(FLOW_OUT)]/chains.txt w]
set report [open $reports/cts_scan_chains.rpt w]
foreach {clock chains first_chain} {clk 16 0 pclk 1 16} {
    set flops [tree_order $clock]
    if {[llength $flops] != [llength [scan_flops $clock]]} {
        error "the tree of $clock reaches [llength $flops] of [llength [scan_flops $clock]] scan flops"
    }
    puts $report "$clock: [llength $flops] flops on $::chain_steps clock nets"
    stitch_chains $flops $clock $chains $first_chain $record $report
}
close $record
puts $report "buffers removed from old scan nets: [remove_dead_buffers]"
check_chains $report
close $report

# REPAIR
estimate_parasitics -placement
report_clock_arrivals $reports/cts_sram_clocks_before_repair.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin
# The delay cells serve hold alone, so they are freed for this repair only.
unset_dont_use $hold_cells
repair_hold_misses $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_skew > $reports/cts_skew.rpt
report_clock_arrivals $reports/cts_sram_clocks_final.rpt
report_port_registers clk $reports/cts_port_registers.rpt

save_stage
