set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_SETTINGS)
set stem [file rootname $::env(FLOW_OUT)]

# Parasitics of a routed DEF as the kit's extractor reads them, in an OpenROAD
# session of their own.
proc extract_as_signoff {def spef} {
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $::env(FLOW_SCRIPTS)/extract_spef.tcl \
        > [file rootname $spef].log 2>@ stderr
    set ::spef_file $spef
}

extract_as_signoff [file rootname $::env(FLOW_IN)].def $stem.eco.spef
set wires spef
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
report_stage closing_start

# The routes of the tree leave some leaves later than the tree stage saw them.
# The buffer that feeds a leaf with a port register later than the limit at
# any corner is sized up one step, which brings each of its leaves earlier.
proc size_up_late_leaf_parents {clock late buffers report} {
    set block [ord::get_db_block]
    set clocked {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set clocked [get_full_name $cell] 1
    }
    set by_name {}
    foreach inst [$block getInsts] {
        dict set by_name [plain_name $inst] $inst
    }
    set means [mean_arrivals $clock]
    set parents {}
    foreach name [port_registers] {
        if {![dict exists $clocked $name]} continue
        set pin [get_pins $name/CLK]
        set offset [tcl::mathfunc::max {*}[lmap corner $::corners {
            expr {[clock_arrival $pin $corner] - [dict get $means $corner]}
        }]]
        if {$offset <= $late} continue
        set leaf [driver_of [[[dict get $by_name $name] findITerm CLK] getNet]]
        if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
        set parent [driver_of [[[$leaf getInst] findITerm A] getNet]]
        if {$parent eq ""} continue
        set inst [$parent getInst]
        set step [lsearch -exact $buffers [[$inst getMaster] getName]]
        if {$step < 0 || $step == [llength $buffers] - 1} continue
        if {![dict exists $parents $inst] || $offset > [dict get $parents $inst]} {
            dict set parents $inst $offset
        }
    }
    puts $report [format "%-28s %-22s %-22s %8s" buffer from to late_ps]
    dict for {inst offset} $parents {
        set from [[$inst getMaster] getName]
        set to [lindex $buffers [expr {[lsearch -exact $buffers $from] + 1}]]
        replace_cell [$inst getName] $to
        puts $report [format "%-28s %-22s %-22s %+8.1f" [$inst getName] $from $to $offset]
    }
}

# The recovery is taken back whole when one end finishes under its margin,
# and the ends that start nearest the worst finish nearest it. The cells of
# the worst few paths into each end within the guard of the worst slack are
# therefore held out of the recovery.
proc recovery_hold_cells {guard paths} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count $paths \
            -slack_max [expr {$worst + $guard}]] {
        foreach point [get_property $path_end points] {
            # The point at a port gives the top cell, which has no instance to hold.
            foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
                set inst [sta::sta_to_db_inst $cell]
                if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
                    dict set cells [get_full_name $cell] $cell
                }
            }
        }
    }
    puts "recovery holds [dict size $cells] cells on the paths within $guard ps of the worst slack ([format %.1f $worst] ps)"
    return [dict values $cells]
}

# REPAIR ON THE KIT'S EXTRACTION
# The stage's own extraction reads gated clock subtrees faster than the kit's
# extractor does, so the last repairs work on the latter. The first pass
# gives setup slack over the recovery margin to smaller and slower cells, for
# the power of the workload. The routes of the changed cells cost setup, so a
# second pass repairs again on a new extraction.
for {set pass 1} {$pass <= $closing_passes} {incr pass} {
    if {$pass > 1} {
        extract_as_signoff $stem.def $stem.pass$pass.spef
        price_wires
    }
    remove_fillers
    global_route -start_incremental
    # A recovery that is taken back leaves the area as it was, and the next
    # guard holds more.
    if {$pass == 1} {
        foreach guard $closing_recovery_guards {
            set area [rsz::design_area]
            set held [recovery_hold_cells $guard $closing_recovery_paths]
            set_dont_touch $held
            repair_timing -recover_power $closing_power_recovery -setup_margin $closing_recovery_margin
            unset_dont_touch $held
            if {[rsz::design_area] < $area} {
                puts "power recovery kept with a guard of $guard ps"
                break
            }
            puts "power recovery taken back with a guard of $guard ps"
        }
        # After the recovery, which would otherwise spend the slack that the
        # earlier leaves take from paths into their registers.
        set report [open $reports/closing_port_clocks.rpt w]
        size_up_late_leaf_parents clk $closing_port_clock_late $cts_buffers $report
        close $report
    }
    repair_timing -setup -setup_margin $closing_setup_margin
    unset_dont_use $hold_cells
    repair_hold_misses $closing_hold_margin
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental

    filler_placement $fill_masters
    global_connect
    route_details $reports/closing_drc.rpt $route_min_layer $route_max_layer $route_time_limit
    save_stage
}

# CHECKS
check_placement -verbose -report_file_name $reports/closing_placement.rpt
check_antennas -report_file $reports/closing_antennas.rpt
set faults [count_wiring_faults]
write_verilog -remove_cells [concat $tap_master $fill_masters] $stem.v

# REPORTS
extract_as_signoff $stem.def $stem.spef
price_wires
report_stage closing
report_clock_arrivals $reports/closing_sram_clocks.rpt
set out [open $reports/closing_wiring.rpt w]
puts $out "wiring faults $faults"
close $out
