# One session for each corner, since a timing model written with several
# corners loaded takes the slow clock-to-output into the fast view.
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set clock_tree_built 1
set wires extracted
set free_scan_enable 0

# The ports keep no driving cell in the views. The model would add the
# driver's delay to every arc, and the integration gives its own drivers.
proc set_driving_cell {args} {}

source $::env(FLOW_SCRIPTS)/open.tcl
set views $::env(FLOW_VIEWS)
file mkdir $views

# TIMING MODEL AND PARASITICS
write_timing_model -corner $corner -library_name rcu_$corner -cell_name $::env(FLOW_TOP) $views/rcu_$corner.lib
write_spef $views/rcu_$corner.spef

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner and come with the slow one.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/rcu.lef
    write_verilog -remove_cells [concat $tap_master $fill_masters] $views/rcu.v
    write_sdc -map_hpins $views/rcu.sdc
}
