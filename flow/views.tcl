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
set free_scan_enable 0

# PARASITICS
# The routed DEF is extracted as sign-off extracts it, with the kit's rules
# and one model for every corner, in a session of its own, since the stage's
# own extraction reads the gated clock subtrees faster and so gives the chip
# other slacks than the block's sign-off. Each session reads that SPEF: the
# corner's is the hand-off SPEF, and a mode's serves its reference pins.
set views $::env(FLOW_VIEWS)
file mkdir $views $::env(FLOW_REPORTS)
if {$constraints_only} {
    set spef_file $::env(FLOW_REPORTS)/rcu_$session.spef
} else {
    set spef_file $views/rcu_$session.spef
}
exec env EXTRACT_DEF=[file rootname $::env(FLOW_IN)].def EXTRACT_SPEF=$spef_file \
    openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit \
    [file join [file dirname [file normalize [info script]]] extract_spef.tcl] \
    > $::env(FLOW_REPORTS)/extract_$session.log 2>@ stderr
set wires spef

# The ports keep no driving cell in the views. The model would add the
# driver's delay to every arc, and the integration gives its own drivers.
proc set_driving_cell {args} {}

source $::env(FLOW_SCRIPTS)/open.tcl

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

    # ABSTRACT AND NETLIST
    if {$session eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $views/rcu.lef
        source [file join [file dirname [file normalize [info script]]] .. scripts supply_pins.tcl]
        write_supply_pins $views/rcu.lef $::env(FLOW_SOURCES)
        write_verilog -remove_cells [concat $tap_master $fill_masters] $views/rcu.v
    }
}
