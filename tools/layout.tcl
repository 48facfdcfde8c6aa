# STEPS WITH THE LAYOUT TOOL'S OWN COMMANDS
# The stage scripts of flow/ call these procs for the steps where the layout
# tool goes beyond OpenROAD's command set. A team on another layout tool
# writes this file again.

proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Padding stops at the margin, so ends that already meet it keep their paths.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc extract_wires {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

proc route_details {drc_report min_layer max_layer time_limit} {
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -droute_time_limit $time_limit -verbose 1
}

# Opens, dead ends and rings by metal alone, as a count.
proc count_wiring_faults {} {
    check_wiring
}

proc check_route_rules {drc_report} {
    detailed_route -check_only -output_drc $drc_report -verbose 0
}

# Rounds of setup and hold repair on extracted wires, each routed and
# extracted again, and undone where it loses.
proc repair_routed_block {rounds setup_margin hold_margin rules min_layer max_layer time_limit} {
    repair_routed_timing -rounds $rounds -more_rounds -all_gains \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args -hold_missed_only \
        -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
            -droute_time_limit $time_limit]
}
