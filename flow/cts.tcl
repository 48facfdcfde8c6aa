set corners {SS FF}
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set block [ord::get_db_block]

# Clock wires are priced on M5, where the tree runs, in place of the
# platform's average clock layer, which is more than twice as resistive.
set_wire_rc -clock -layer $cts_wire_layer

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them far from their input registers. Their clock pins leave the net for the
# build and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [$inst getName]
    $pin disconnect
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# The clock gate ahead of a register, through the buffers of the tree.
proc clock_gate_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# An SRAM takes its clock from the net into the clock gate of its own input
# registers, so it is clocked one gate and one leaf ahead of them. That
# keeps its input hold of 50 ps at the fast corner without delay chains.
foreach name $sram_clocks {
    set sram [$block findInst $name]
    set gate ""
    foreach iterm [$sram getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
        set register [driving_register $iterm]
        if {$register ne ""} {
            set gate [clock_gate_of $register]
        }
        if {$gate ne ""} break
    }
    if {$gate eq ""} {
        error "no clock gate found ahead of the input registers of $name"
    }
    [$sram findITerm clk] connect [[$gate findITerm CLK] getNet]
}

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $reports/cts_sram_clocks.rpt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_skew > $reports/cts_skew.rpt
report_clock_arrivals $reports/cts_sram_clocks_final.rpt

save_stage
