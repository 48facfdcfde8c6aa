source $::env(FLOW_SETTINGS)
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

# CONSTRAINTS
# The layout leaves scan_en free, where the functional mode holds it low, so
# that the shift paths from QN to SI are timed and get their hold repair.
proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    unset_case_analysis [get_ports scan_en]
}
read_constraints
source $tech_layers
set_dont_use $dont_use
proc set_layers {} {
    set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock $::clock_min_layer-$::route_max_layer
}
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    set_layers
}

proc save_stage {} {
    write_db $::env(FLOW_OUT)
    write_def [file rootname $::env(FLOW_OUT)].def
}
