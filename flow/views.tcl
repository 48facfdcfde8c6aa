# One session for each corner and mode, since a timing model written with
# several corners loaded takes the slow clock-to-output into the fast view.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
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
if {$mode eq "func"} {
    write_timing_model -corner $corner -library_name rcu_$corner -cell_name $::env(FLOW_TOP) $views/rcu_$corner.lib
    write_spef $views/rcu_$corner.spef
}

# CONSTRAINTS
# The written SDC holds the port budgets as numbers against the reference
# pins that the committed constraints chose, so it reads without them.
if {$corner eq "SS"} {
    write_sdc -map_hpins $views/rcu_$mode.sdc
}

# ABSTRACT AND NETLIST
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/rcu.lef
    source [file join [file dirname [file normalize [info script]]] .. scripts supply_pins.tcl]
    write_supply_pins $views/rcu.lef $::env(FLOW_SOURCES)
    write_verilog -remove_cells [concat $tap_master $fill_masters] $views/rcu.v
}
