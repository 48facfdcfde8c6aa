set corners {SS FF}
set clock_tree_built 1
set wires extracted
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# REPAIR ON EXTRACTED WIRES
# The fill leaves the repairs no room, so it is taken out for the rounds and
# placed again ahead of the router's last pass.
remove_fillers
unset_dont_use $hold_cells
repair_routed_block $eco_rounds $eco_setup_margin $eco_hold_margin $tech_rcx \
    $route_min_layer $route_max_layer $route_time_limit
set_dont_use $hold_cells

# PORT BUFFERS
# Buffer removal in the setup repairs may take out a port's own buffer where
# it gains no setup. Such a port gets a buffer again next to its pin, and
# only the new cells move in legalization.
set block [ord::get_db_block]
set bare [ports_without_buffer]
if {[llength $bare]} {
    global_route -start_incremental
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    # The port keeps its net, which then reaches only the buffer, and the
    # logic moves to a new net. A port on a net of another name would be
    # written to the netlist as an assign, which the SPEF does not match.
    set master [[ord::get_db] findMaster $port_buffer_cell]
    set index 0
    foreach name $bare {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        odb::dbWire_destroy [$net getWire]
        set buffer [odb::dbInst_create $block $master port_buffer_eco$index]
        set logic_net [odb::dbNet_create $block port_net_eco$index]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $logic_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $logic_net
        } else {
            [$buffer findITerm A] connect $logic_net
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
}
puts "port buffers put back: [llength $bare] ([join $bare { }])"

# FILL AND LAST ROUTE
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $reports/eco_placement.rpt
route_details $reports/eco_drc.rpt $route_min_layer $route_max_layer $route_time_limit
check_antennas -report_file $reports/eco_antennas.rpt
set faults [count_wiring_faults]

# The database is saved before extraction, which drops the router's patches.
save_stage
write_verilog -remove_cells [concat $tap_master $fill_masters] [file rootname $::env(FLOW_OUT)].v

# REPORTS
price_wires
report_stage eco
report_clock_arrivals $reports/eco_sram_clocks.rpt
set out [open $reports/eco_wiring.rpt w]
puts $out "wiring faults $faults"
close $out
