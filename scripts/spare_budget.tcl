# INPUTS
foreach name {SPARE_DEF SPARE_SPEF_DIR SPARE_OUT FLOW_HOME TECH_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "spare budget: $name is not set"
        exit 2
    }
}
set spef_files [lmap corner {SS FF} { file join $::env(SPARE_SPEF_DIR) rcu_$corner.spef }]
foreach path [concat $::env(SPARE_DEF) $spef_files] {
    if {![file readable $path]} {
        puts stderr "spare budget: cannot read $path"
        exit 2
    }
}
set repository [file normalize [file join [file dirname [file normalize [info script]]] ..]]
source $repository/flow/settings.tcl
set out $::env(SPARE_OUT)
file mkdir $out

# SPARE CELL SESSION
# The spare cells are timed in a small design of their own, which takes a
# session of its own. The layout session below starts it with the input hold
# paths that it found in SPARE_HOLD.
if {[info exists ::env(SPARE_HOLD)]} {
    set_thread_count 1
    set hold_paths $::env(SPARE_HOLD)

    # LIBRARIES
    define_corners SS FF TT
    foreach corner {SS FF TT} {
        foreach lib [corner_libs $corner $flavours] {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $tech_lef
    foreach lef [cell_lefs $flavours] {
        read_lef $lef
    }

    proc cell_pins {master direction} {
        lmap pin [get_lib_pins -of_objects [lindex [get_lib_cells $master] 0]] {
            if {[get_property $pin direction] ne $direction} continue
            get_property $pin name
        }
    }

    # NETLIST
    # Each detour is a chain from a launch flop to a capture flop. The second
    # input of a NAND2 is tied high and the scan pins of a flop low.
    set netlist [open $out/spare_cells.v w]
    puts $netlist "module spare_cells (clk);"
    puts $netlist "  input clk;"
    set nets {}
    proc instance {master name connections} {
        foreach {pin net} $connections {
            if {$net ne "clk" && ![dict exists $::nets $net]} {
                dict set ::nets $net 1
                puts $::netlist "  wire $net;"
            }
        }
        set pins [lmap {pin net} $connections { format ".%s(%s)" $pin $net }]
        puts $::netlist "  $master $name ([join $pins {, }]);"
    }
    proc flop {name data output} {
        instance SDFHx1_ASAP7_75t_L $name [list CLK clk D $data SE ${name}_low SI ${name}_low QN $output]
        instance TIELOx1_ASAP7_75t_L ${name}_tie [list L ${name}_low]
    }
    proc gate {master name input output} {
        set inputs [cell_pins $master input]
        set connections [list [lindex $inputs 0] $input [lindex [cell_pins $master output] 0] $output]
        foreach pin [lrange $inputs 1 end] {
            lappend connections $pin ${name}_high
        }
        instance $master $name $connections
        if {[llength $inputs] > 1} {
            instance TIEHIx1_ASAP7_75t_L ${name}_tie [list H ${name}_high]
        }
    }

    # Length 0 is the driver straight into the flop, the reference of every
    # detour.
    set lengths {10 20 30 40 50 60 80 100}
    set drivers {INVx1 BUFx2 NAND2x1}
    set chains {}
    foreach driver $drivers {
        foreach length [concat 0 $lengths] {
            set chain detour_${driver}_$length
            flop ${chain}_launch ${chain}_launch_low ${chain}_start
            gate ${driver}_ASAP7_75t_L ${chain}_driver ${chain}_start ${chain}_near
            if {$length == 0} {
                flop ${chain}_capture ${chain}_near ${chain}_end
            } else {
                gate NAND2x1_ASAP7_75t_L ${chain}_spare ${chain}_near ${chain}_far
                flop ${chain}_capture ${chain}_far ${chain}_end
            }
            lappend chains $chain $length A Y D
        }
    }

    # The driving cell of the port constraints stands in for the port.
    set hold_spares {HB1xp67 HB2xp67 BUFx2}
    set hold_lengths {10 20 40}
    foreach {mode port first first_master first_in first_out load load_master load_pin distance hold setup} $hold_paths {
        if {![string match SDFH* $load_master] || $load_pin ni {D SI}} {
            error "the $mode hold path ends at $load_master/$load_pin, which the detour model does not cover"
        }
        foreach spare $hold_spares {
            foreach length [concat 0 $hold_lengths] {
                set chain hold_${mode}_${spare}_$length
                flop ${chain}_launch ${chain}_launch_low ${chain}_port
                instance BUFx4f_ASAP7_75t_L ${chain}_port_driver [list A ${chain}_port Y ${chain}_pin]
                instance $first_master ${chain}_driver [list $first_in ${chain}_pin $first_out ${chain}_near]
                set data ${chain}_near
                if {$length > 0} {
                    instance ${spare}_ASAP7_75t_L ${chain}_spare [list A ${chain}_near Y ${chain}_far]
                    set data ${chain}_far
                }
                set connections [list CLK clk]
                foreach pin {D SE SI} {
                    lappend connections $pin [expr {$pin eq $load_pin ? $data : "${chain}_capture_low"}]
                }
                instance $load_master ${chain}_capture $connections
                instance TIELOx1_ASAP7_75t_L ${chain}_capture_tie [list L ${chain}_capture_low]
                lappend chains $chain $length $first_in $first_out $load_pin
            }
        }
    }

    # A spare cell sits with its inputs tied low, and a spare flop is clocked.
    set leakage_cells {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx1 INVx2 BUFx2 HB1xp67 SDFHx1 TIEHIx1 TIELOx1}
    foreach cell $leakage_cells {
        set master ${cell}_ASAP7_75t_L
        set inputs [cell_pins $master input]
        set connections {}
        foreach pin $inputs {
            lappend connections $pin [expr {$pin eq "CLK" ? "clk" : "spare_${cell}_low"}]
        }
        foreach pin [cell_pins $master output] {
            lappend connections $pin spare_${cell}_out
        }
        instance $master spare_$cell $connections
        if {[llength $inputs] > 0} {
            instance TIELOx1_ASAP7_75t_L spare_${cell}_tie [list L spare_${cell}_low]
        }
    }
    puts $netlist "endmodule"
    close $netlist

    read_verilog $out/spare_cells.v
    link_design spare_cells

    # PLACEMENT
    # Each wire runs half its length east and half north, so that it is
    # priced half on M2 and half on M3. Cells are placed by the pins that the
    # wires join, and may overlap.
    initialize_floorplan -die_area {0 0 1300 700} -core_area {10 10 1290 690} -site $site
    source $tech_layers
    set_wire_rc -signal -layers {M2 M3}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    proc pin_xy {name pin} {
        lassign [[[$::block findInst $name] findITerm $pin] getAvgXY] found x y
        list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
    }
    proc place_at {name pin x y} {
        place_inst -name $name -location {0 0} -status PLACED
        lassign [pin_xy $name $pin] offset_x offset_y
        place_inst -name $name -location [list [expr {$x - $offset_x}] [expr {$y - $offset_y}]] -status PLACED
    }
    proc place_tie {name x y} {
        if {[$::block findInst ${name}_tie] ne "NULL"} {
            place_inst -name ${name}_tie -location [list $x $y] -status PLACED
        }
    }
    set index 0
    foreach {chain length driver_in driver_out capture_pin} $chains {
        set x [expr {20 + 130 * ($index % 10)}]
        set y [expr {20 + 65 * ($index / 10)}]
        incr index
        set half [expr {$length / 2.0}]
        place_at ${chain}_launch QN [expr {$x - 3}] $y
        place_tie ${chain}_launch [expr {$x - 6}] $y
        if {[$block findInst ${chain}_port_driver] ne "NULL"} {
            place_at ${chain}_port_driver A [expr {$x - 2}] $y
        }
        place_at ${chain}_driver $driver_in $x $y
        place_tie ${chain}_driver $x [expr {$y + 2.16}]
        lassign [pin_xy ${chain}_driver $driver_out] near_x near_y
        if {$length == 0} {
            place_at ${chain}_capture $capture_pin $near_x $near_y
        } else {
            place_at ${chain}_spare A [expr {$near_x + $half}] [expr {$near_y + $half}]
            place_tie ${chain}_spare [expr {$near_x + $half}] [expr {$near_y + $half + 2.16}]
            lassign [pin_xy ${chain}_spare Y] far_x far_y
            place_at ${chain}_capture $capture_pin [expr {$far_x - $half}] [expr {$far_y - $half}]
        }
        place_tie ${chain}_capture [expr {$near_x + 3}] [expr {$near_y - 2.16}]
    }
    set x 20
    foreach cell $leakage_cells {
        place_inst -name spare_$cell -location [list $x 680] -status PLACED
        place_tie spare_$cell $x 682
        incr x 10
    }
    estimate_parasitics -placement

    # CONSTRAINTS
    # The derates of the sign-off constraints, so that a delay here is the
    # one that the slack tables lose.
    create_clock -name clk -period 714 [get_ports clk]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05

    # The power analysis gives tie cell outputs the default activity, so they
    # are held still here.
    set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name == TIELOx1_ASAP7_75t_L" *] -filter "direction == output"] -density 0 -duty 0
    set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name == TIEHIx1_ASAP7_75t_L" *] -filter "direction == output"] -density 0 -duty 1

    # Delay, arrival and edge of every pin of the worst reported path, and its
    # slack, in ps.
    proc path_figures {args} {
        with_output_to_variable text [list report_checks {*}$args -format full -fields input_pin -digits 3]
        set pins {}
        set slack ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(} $line -> delay arrival edge pin]} {
                dict set pins $pin [list $delay $arrival [dict get {^ rise v fall} $edge]]
            } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
                break
            }
        }
        if {$slack eq ""} {
            error "no path for report_checks $args: $text"
        }
        list $pins $slack
    }
    proc pin_delay {figures pin} {
        lindex [dict get [lindex $figures 0] $pin] 0
    }
    proc pin_arrival {figures pin} {
        lindex [dict get [lindex $figures 0] $pin] 1
    }
    proc pin_edge {figures pin} {
        lindex [dict get [lindex $figures 0] $pin] 2
    }
    set figures [open $out/spare_cells.txt w]

    # WIRE CHECK
    set wire_cap [sta::Net_wire_capacitance [get_nets detour_INVx1_100_near] [sta::find_scene SS] max]
    puts $figures [format "WIRES M2 and M3 half each, %.4f fF/um on the 100 um wire of the INVx1 detour" [expr {1e15 * $wire_cap / 100}]]

    # DETOUR THROUGH A SPARE NAND2
    # Added is the arrival at D against the same driver edge straight into D.
    # The slack cost adds the change of setup or hold time with the slew.
    puts $figures ""
    puts $figures "DETOUR driver, L, spare NAND2x1_ASAP7_75t_L pin A, L, SDFHx1_ASAP7_75t_L pin D (ps, derated)"
    puts $figures "  slack cost is setup slack lost at SS and hold slack gained at FF"
    puts $figures [format "%-8s %-6s %5s %8s %8s %8s %8s %8s %10s" driver corner L driver+ wire1 nand2 wire2 added slack_cost]
    foreach driver $drivers {
        foreach {corner delay_type} {SS max FF min} {
            set direct_end detour_${driver}_0_capture/D
            set direct_slack [lindex [path_figures -path_delay $delay_type -scenes $corner -to $direct_end] 1]
            foreach length $lengths {
                set chain detour_${driver}_$length
                set detour [path_figures -path_delay $delay_type -scenes $corner -to ${chain}_capture/D]
                set edge [pin_edge $detour ${chain}_driver/Y]
                set direct [path_figures -path_delay $delay_type -scenes $corner -${edge}_to $direct_end]
                if {$delay_type eq "max"} {
                    set slack_cost [expr {$direct_slack - [lindex $detour 1]}]
                } else {
                    set slack_cost [expr {[lindex $detour 1] - $direct_slack}]
                }
                puts $figures [format "%-8s %-6s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f" $driver $corner $length \
                    [expr {[pin_delay $detour ${chain}_driver/Y] - [pin_delay $direct detour_${driver}_0_driver/Y]}] \
                    [pin_delay $detour ${chain}_spare/A] [pin_delay $detour ${chain}_spare/Y] \
                    [pin_delay $detour ${chain}_capture/D] \
                    [expr {[pin_arrival $detour ${chain}_capture/D] - [pin_arrival $direct $direct_end]}] $slack_cost]
            }
        }
    }
    report_checks -path_delay max -scenes SS -to detour_INVx1_40_capture/D -fields {input_pin cap slew} -digits 2 \
        > $out/detour_INVx1_40_SS.rpt

    # HOLD FIX THROUGH A SPARE BUFFER
    puts $figures ""
    puts $figures "HOLD FIX first cell, L, spare buffer, L, load (ps, derated)"
    puts $figures "  wires, cell and added at FF against the first cell straight into the load"
    puts $figures "  hold after at FF in the mode of the path, setup after at SS in func"
    puts $figures [format "%-5s %-8s %3s %7s %7s %7s %7s %9s %10s %10s %11s" \
        mode spare L wire1 cell wire2 added hold_gain setup_cost hold_after setup_after]
    foreach {mode port first first_master first_in first_out load load_master load_pin distance hold setup} $hold_paths {
        set direct_end hold_${mode}_[lindex $hold_spares 0]_0_capture/$load_pin
        set direct_hold [lindex [path_figures -path_delay min -scenes FF -to $direct_end] 1]
        set direct_setup [lindex [path_figures -path_delay max -scenes SS -to $direct_end] 1]
        foreach spare $hold_spares {
            foreach length $hold_lengths {
                set chain hold_${mode}_${spare}_$length
                set end ${chain}_capture/$load_pin
                set fast [path_figures -path_delay min -scenes FF -to $end]
                set direct [path_figures -path_delay min -scenes FF -[pin_edge $fast $end]_to $direct_end]
                set slow [path_figures -path_delay max -scenes SS -to $end]
                set gain [expr {[lindex $fast 1] - $direct_hold}]
                set cost [expr {$direct_setup - [lindex $slow 1]}]
                puts $figures [format "%-5s %-8s %3d %7.1f %7.1f %7.1f %7.1f %9.1f %10.1f %10.1f %11.1f" \
                    $mode $spare $length \
                    [pin_delay $fast ${chain}_spare/A] [pin_delay $fast ${chain}_spare/Y] [pin_delay $fast $end] \
                    [expr {[pin_arrival $fast $end] - [pin_arrival $direct $direct_end]}] \
                    $gain $cost [expr {$hold + $gain}] [expr {$setup - $cost}]]
            }
        }
    }

    # CLOCK POWER
    # The clock pin's charge is drawn through the clock tree, so it is priced
    # from the pin capacitance at the TT supply.
    set supply 0.70
    set frequency [expr {1.0 / 714e-12}]
    set clock_pin [lindex [get_lib_pins -of_objects [lindex [get_lib_cells SDFHx1_ASAP7_75t_L] 0] -filter "name == CLK"] 0]
    set clock_cap [$clock_pin capacitance [sta::find_scene TT] max]
    set pin_power [expr {$clock_cap * $supply * $supply * $frequency}]
    set internal [lindex [sta::instance_power [get_cells spare_SDFHx1] [sta::find_scene TT]] 0]
    puts $figures ""
    puts $figures [format "CLOCK POWER spare SDFHx1_ASAP7_75t_L at TT, %.2f GHz, data and scan inputs tied low (uW)" [expr {$frequency / 1e9}]]
    puts $figures [format "  CLK pin %.3f fF, pin charge %.3f, internal %.3f, total %.3f" [expr {1e15 * $clock_cap}] \
        [expr {1e6 * $pin_power}] [expr {1e6 * $internal}] [expr {1e6 * ($pin_power + $internal)}]]

    # LEAKAGE AND AREA
    # The Liberty value without a state condition is the mean over the states.
    set liberty_texts {}
    foreach lib [corner_libs TT LVT] {
        set channel [open $lib rb]
        if {[string match *.gz $lib]} {
            zlib push gunzip $channel
        }
        lappend liberty_texts [read $channel]
        close $channel
    }
    proc state_mean_leakage {master} {
        foreach text $::liberty_texts {
            set start [string first "cell ($master)" $text]
            if {$start < 0} continue
            set stop [string first "\n  cell (" $text $start]
            set body [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
            foreach {group entries} [regexp -all -inline {leakage_power \(\) \{([^\}]*)\}} $body] {
                if {![string match *when* $entries] && [string match *VDD* $entries]
                        && [regexp {value : ([\d.eE+-]+)} $entries -> value]} {
                    return $value
                }
            }
        }
        error "no leakage without a state condition for $master"
    }
    puts $figures ""
    puts $figures "LEAKAGE AND AREA at TT (pW, um2)"
    puts $figures [format "%-20s %9s %10s %8s" cell tied_low state_mean area]
    foreach cell $leakage_cells {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set tied [lindex [sta::instance_power [get_cells spare_$cell] [sta::find_scene TT]] 2]
        puts $figures [format "%-20s %9.1f %10.1f %8.4f" ${cell}_ASAP7_75t_L [expr {1e12 * $tied}] \
            [state_mean_leakage ${cell}_ASAP7_75t_L] $area]
    }
    close $figures
    report_power -scene TT -instances [get_cells spare_*] > $out/spare_power_TT.rpt
    exit
}

# LIBRARIES AND LAYOUT
set_thread_count 4
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner $flavours] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
}
read_lef $tech_lef
foreach lef [cell_lefs $flavours] {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(SPARE_DEF)
source $tech_layers
foreach corner {SS FF} spef $spef_files {
    read_spef -corner $corner $spef
}

# FUNCTIONAL MODE
set clock_tree_built 1
set constraints $repository/constraints
read_sdc $constraints/rcu_func.sdc
set_propagated_clock [all_clocks]

# SETUP SLACK BY UNIT
# The worst slack of each endpoint over all path groups at SS. Flop data pins
# and SRAM inputs are the register data endpoints. Clock gate enables are
# listed apart.
set picoseconds 1e12
set endpoint_slack {}
set endpoint_clock {}
set endpoint_pin {}
foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[[$end pin] is_top_level_port]} continue
    set name [get_full_name [$end pin]]
    set slack [expr {$picoseconds * [$end slack]}]
    if {![dict exists $endpoint_slack $name] || $slack < [dict get $endpoint_slack $name]} {
        dict set endpoint_slack $name $slack
        dict set endpoint_pin $name [$end pin]
        set clock [$end target_clk]
        dict set endpoint_clock $name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    }
}

proc unit_of {instance} {
    if {[regexp {^(g_port|g_bank)\[\d+\]\.(u_[a-z_]+)} $instance -> generate unit]} {
        return "$generate\[*\].$unit"
    }
    if {[regexp {^(u_[a-z_]+)\.} $instance -> unit]} {
        return $unit
    }
    return top
}

set groups {}
set listing [open $out/endpoint_slack.txt w]
dict for {name slack} $endpoint_slack {
    set pin [dict get $endpoint_pin $name]
    set cell [get_property [$pin instance] ref_name]
    set port [$pin port_name]
    if {[string match ICG* $cell] && $port eq "ENA"} {
        set unit "clock gate enables"
    } elseif {([regexp {^(SDF|DFF)} $cell] && $port eq "D") || [string match fakeram* $cell]} {
        set unit [unit_of [get_full_name [$pin instance]]]
    } else {
        continue
    }
    set clock [dict get $endpoint_clock $name]
    dict lappend groups [list $clock $unit] $slack
    puts $listing [format "%s\t%s\t%s\t%.2f" $clock $unit $name $slack]
}
close $listing

proc percentile {sorted fraction} {
    set position [expr {$fraction * ([llength $sorted] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, [llength $sorted] - 1)}]
    set weight [expr {$position - $low}]
    expr {(1 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}

puts ""
puts "SETUP SLACK BY UNIT func SS, register data endpoints (ps)"
puts [format "%-6s %-24s %6s %8s %8s %8s" clock unit count min p10 median]
set order {u_regs u_arbiter u_complete u_drain u_desc_table g_port[*].u_ingress u_crossbar g_bank[*].u_bank u_apb}
foreach clock {clk pclk} {
    set units [lmap key [dict keys $groups] { if {[lindex $key 0] ne $clock} continue; lindex $key 1 }]
    set ordered [concat [lmap unit $order { if {$unit ni $units} continue; set unit }] \
        [lsort [lmap unit $units { if {$unit in $order} continue; set unit }]]]
    foreach unit $ordered {
        set sorted [lsort -real [dict get $groups [list $clock $unit]]]
        puts [format "%-6s %-24s %6d %8.1f %8.1f %8.1f" $clock $unit [llength $sorted] \
            [lindex $sorted 0] [percentile $sorted 0.1] [percentile $sorted 0.5]]
    }
}

# HOLD PATHS
# The worst hold path at FF, and the worst that starts at an input port, in
# each mode. A spare buffer would go behind the first cell of the input path.
proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -scenes FF -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "no hold path at FF"
    }
    return $worst
}

# The pins of the data path in order, from the launch register's output or the
# input port on.
proc data_pins {end} {
    set pins [lreverse [[$end path] pins]]
    set index 0
    foreach pin $pins {
        incr index
        if {[sta::is_clock $pin]} {
            set start $index
        }
    }
    if {[info exists start]} {
        set pins [lrange $pins $start end]
    }
    return $pins
}

proc pin_location {pin} {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set hold_paths {}
close [open $out/hold_paths.rpt w]
proc report_hold {mode} {
    global hold_paths endpoint_slack picoseconds out
    set worst [worst_end]
    puts [format "HOLD %s FF worst %.2f ps from %s to %s" $mode [expr {$picoseconds * [$worst slack]}] \
        [get_full_name [lindex [data_pins $worst] 0]] [get_full_name [$worst pin]]]
    report_checks -path_delay min -scenes FF -through [$worst pin] -fields {cap slew} -digits 2 >> $out/hold_paths.rpt

    set worst [worst_end -from [all_inputs -no_clocks]]
    lassign [data_pins $worst] port first_in first_out load
    set end [get_full_name [$worst pin]]
    set first [$first_in instance]
    lassign [pin_location $first_out] first_x first_y
    lassign [pin_location $load] load_x load_y
    set distance [expr {abs($load_x - $first_x) + abs($load_y - $first_y)}]
    set hold [expr {$picoseconds * [$worst slack]}]
    set setup [dict get $endpoint_slack $end]
    puts [format "HOLD %s FF input %.2f ps from %s through %s (%s) to %s" $mode $hold [get_full_name $port] \
        [get_full_name $first] [get_property $first ref_name] $end]
    puts [format "HOLD %s first cell to load %.1f um, setup at SS in func %.2f ps" $mode $distance $setup]
    report_checks -path_delay min -scenes FF -from $port -to $end -fields {cap slew} -digits 2 >> $out/hold_paths.rpt
    report_checks -path_delay max -scenes SS -from $port -to $end -fields {cap slew} -digits 2 >> $out/hold_paths.rpt
    lappend hold_paths $mode [get_full_name $port] [get_full_name $first] [get_property $first ref_name] \
        [$first_in port_name] [$first_out port_name] [get_full_name [$load instance]] \
        [get_property [$load instance] ref_name] [$load port_name] $distance $hold $setup
}
puts ""
report_hold func

# SCAN SHIFT MODE
# The shift constraints are read over the functional ones. Each of their
# commands replaces its functional counterpart, and the functional bounds that
# remain start at the reset ports, which shift holds constant.
read_sdc $constraints/rcu_shift.sdc
set_propagated_clock [all_clocks]
report_hold shift

# SPARE CELLS
exec env SPARE_HOLD=$hold_paths openroad -no_init -no_splash -threads 1 -exit [info script] \
    > $out/spare_cells.log 2>@ stderr
set figures [open $out/spare_cells.txt]
puts ""
puts [read $figures]
close $figures
