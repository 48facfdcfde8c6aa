source $::env(FLOW_SETTINGS)
source $::env(FLOW_STEPS)
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# LIBRARIES
# A stage names its corners before sourcing this file. The first corner is the
# one that the setup repairs work on.
if {![info exists corners]} {
    set corners {SS}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner $flavours] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
}

# DESIGN
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    read_db $::env(FLOW_IN)
} else {
    read_lef $tech_lef
    foreach lef [cell_lefs $flavours] {
        read_lef $lef
    }
    read_lef $macro_lef
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}

source $tech_layers
set_dont_use $dont_use
proc set_layers {} {
    set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock $::clock_min_layer-$::route_max_layer
}
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    set_layers
}

# WIRES
# A stage names how its wires are priced: by placement, by the global routes,
# by extraction of the detailed routes or by a SPEF that it has written.
if {![info exists wires]} {
    set wires placement
}
proc price_wires {} {
    switch $::wires {
        placement { estimate_parasitics -placement }
        global { estimate_parasitics -global_routing }
        extracted { extract_wires $::tech_rcx }
        spef {
            foreach corner $::corners {
                read_spef -corner $corner $::spef_file
            }
        }
    }
}

# CONSTRAINTS
# The layout leaves scan_en free, where the functional mode holds it low, so
# that the shift paths from QN to SI are timed and get their hold repair. The
# flow check holds it, as sign-off does.
# Behind the tree, port budgets count from the mean clock arrival, so the
# wires are priced before the constraints are read.
proc read_constraints {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        price_wires
    }
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    if {![info exists ::free_scan_enable] || $::free_scan_enable} {
        unset_case_analysis [get_ports scan_en]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
read_constraints

proc save_stage {} {
    write_db $::env(FLOW_OUT)
    write_def [file rootname $::env(FLOW_OUT)].def
}
