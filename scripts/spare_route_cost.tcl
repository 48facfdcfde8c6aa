set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl

# What the spares cost the router: the clock tree stage's database routed
# globally as it stands, and again with every spare cell and its tie net
# taken out. The chain links through spare flops are closed up.
# The router's own summary (usage per layer, overflow, wire length) goes to
# the log, once for each case.
proc route_and_report {label} {
    puts "ROUTE COST $label"
    set_global_routing_layer_adjustment $::route_min_layer-$::route_max_layer $::route_adjustment
    global_route -congestion_report_file $::reports/spare_route_cost_$label.rpt -verbose
}
route_and_report with_spares

set block [ord::get_db_block]
set removed 0
set doomed {}
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    set si [$inst findITerm SI]
    if {$si ne "NULL"} {
        set chain_in [$si getNet]
        set chain_out [[$inst findITerm QN] getNet]
        foreach iterm [$chain_out getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $chain_in
        }
        foreach bterm [$chain_out getBTerms] {
            $bterm disconnect
            $bterm connect $chain_in
        }
    }
    $inst setDoNotTouch 0
    lappend doomed $inst
}
foreach inst $doomed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}
foreach inst $doomed {
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [$block getNets] {
    if {[string match "${spare_prefix}*" [$net getName]] && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "spare cells removed: $removed"
route_and_report without_spares
