# A session is a corner, for the timing model and parasitics, or a mode, for
# the constraints. A timing model written with several corners loaded takes
# the slow clock-to-output into the fast view, so each corner has its own.
set session $::env(FLOW_SESSION)
set constraints_only [expr {$session in {func shift}}]
if {$constraints_only} {
    set corners {SS FF}
} else {
    set corners [list $session]
}
set clock_tree_built 1
set wires extracted
set free_scan_enable 0

# The ports keep no driving cell in the views. The model would add the
# driver's delay to every arc, and the integration gives its own drivers.
proc set_driving_cell {args} {}

source $::env(FLOW_SCRIPTS)/open.tcl
set views $::env(FLOW_VIEWS)
file mkdir $views

# CONSTRAINTS
# The slow and fast corners are both loaded, as in the flow, so that each
# reference pin is the register nearest the mean clock arrival at both. The
# written SDC holds those pins and plain numbers, and reads without the
# helper that chose them.
if {$constraints_only} {
    write_sdc -map_hpins $views/rcu_$session.sdc
} else {

    # TIMING MODEL AND PARASITICS
    write_timing_model -scene $session -library_name rcu_$session -cell_name $::env(FLOW_TOP) $views/rcu_$session.lib
    write_spef $views/rcu_$session.spef

    # ABSTRACT AND NETLIST
    if {$session eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $views/rcu.lef
        source [file join [file dirname [file normalize [info script]]] .. scripts supply_pins.tcl]
        write_supply_pins $views/rcu.lef $::env(FLOW_SOURCES)
        write_verilog -remove_cells [concat $tap_master $fill_masters] $views/rcu.v
    }
}
