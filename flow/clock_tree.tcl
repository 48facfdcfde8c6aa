proc plain_name {object} { string map {\\ {}} [$object getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc center_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# TREE NETS
# Nets of the clock tree ahead of every clock gate, found from the port
# through the buffers of the tree. An SRAM must hang on one of these, because
# it reads on cycles in which the gates of its input registers are closed.
proc ungated_tree_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set nets [list $start]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# The untried tap whose guessed arrival at the SRAM lies nearest the target.
# Distance has a price, since a long clock wire is priced far apart by the
# placement and by the routes.
proc next_tap {taps tried x y offset target dbu} {
    set choice ""
    set choice_cost 1e9
    dict for {candidate where} $taps {
        if {$candidate in $tried} continue
        lassign $where arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + $offset + 0.1 * $distance - $target) + 0.1 * $distance}]
        if {$cost < $choice_cost} {
            set choice $candidate
            set choice_cost $cost
        }
    }
    return $choice
}

# SRAM CLOCK TAPS
# Each SRAM gets a buffer of its own at the mouth of its channel, fed from the
# tree net whose arrival lets the SRAM clock run the given lead ahead of its
# input registers at the fast corner. The delay from the tap to the SRAM pin
# is guessed from the distance at first. Each round measures it, corrects the
# guess SRAM by SRAM and tries the best tap not yet tried, and the SRAM keeps
# the tap that came nearest.
proc tap_sram_clocks {srams port lead buffer_master rounds report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "no cell $buffer_master"
    }

    # Candidate taps are nets inside the tree, with the arrival and place of
    # their drivers. Leaf nets are left out, since a tap there would also
    # delay the registers on the leaf, and so are the SRAM clock nets.
    set taps {}
    foreach net [ungated_tree_nets $port] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inner 1
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([regexp {^(SDF|DFF)} [$load getName]] || [$load isBlock])} {
                set inner 0
            }
        }
        if {!$inner} continue
        set pin [get_pins "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"]
        dict set taps $net [list [clock_arrival $pin FF] {*}[center_of $driver]]
    }

    # Targets from the mean arrival of the input registers, and a buffer
    # beside each SRAM clock pin.
    set plan {}
    foreach sram $srams {
        set registers {}
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
            set register [driving_register $iterm]
            if {$register ne ""} {
                dict set registers [plain_name $register] 1
            }
        }
        if {![dict size $registers]} {
            error "no input registers found for [plain_name $sram]"
        }
        set inputs {}
        foreach corner {FF SS} {
            dict set inputs $corner [mean [lmap register [dict keys $registers] {
                clock_arrival [get_pins $register/CLK] $corner
            }]]
        }

        set clock_pin [$sram findITerm clk]
        lassign [center_of $clock_pin] pin_x pin_y
        set name "sram_clock_[regsub -all {\W+} [plain_name $sram] _]"
        set inst [odb::dbInst_create $block $master ${name}_buffer]
        set side [expr {[string match *MY [$sram getOrient]] ? 1 : -1}]
        $inst setLocation [expr {$pin_x + $side * round(1.0 * $dbu) - ($side < 0 ? [$master getWidth] : 0)}] \
            [expr {$pin_y - round(2.0 * $dbu)}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        $clock_pin connect $net
        dict set plan [plain_name $sram] [dict create inst $inst inputs $inputs \
            target [expr {[dict get $inputs FF] - $lead}] offset 12.0 tap "" tried {} best "" best_error 1e9]
    }
    global_connect
    detailed_placement

    for {set round 0} {$round <= $rounds} {incr round} {
        set changed 0
        dict for {sram entry} $plan {
            dict with entry {
                lassign [center_of [$inst findITerm A]] x y
                set move 1
                if {$tap ne ""} {
                    set error [expr {[clock_arrival [get_pins $sram/clk] FF] - $target}]
                    if {abs($error) < abs($best_error)} {
                        set best $tap
                        set best_error $error
                    }
                    lassign [dict get $taps $tap] arrival tap_x tap_y
                    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
                    set offset [expr {$error + $target - $arrival - 0.1 * $distance}]
                    set move [expr {abs($error) > 3.0 && $round < $rounds}]
                }
                if {$move} {
                    set taken [concat $tried [lmap other [dict values $plan] { dict get $other tap }]]
                    set tap [next_tap $taps $taken $x $y $offset $target $dbu]
                    lappend tried $tap
                    set input [$inst findITerm A]
                    if {[$input getNet] ne "NULL"} { $input disconnect }
                    $input connect $tap
                    incr changed
                }
            }
            dict set plan $sram $entry
        }
        if {!$changed} break
        price_wires
    }

    # Each SRAM takes the best tap that it tried.
    dict for {sram entry} $plan {
        dict with entry {
            if {$best ne $tap} {
                [$inst findITerm A] disconnect
                [$inst findITerm A] connect $best
            }
        }
    }
    price_wires

    puts $report [format "%-32s %-3s %9s %9s %8s  %s" sram corner inputs_ps sram_ps lead_ps tap]
    dict for {sram entry} $plan {
        dict with entry {
            foreach corner {FF SS} {
                set arrival [clock_arrival [get_pins $sram/clk] $corner]
                puts $report [format "%-32s %-3s %9.1f %9.1f %8.1f  %s" $sram $corner [dict get $inputs $corner] \
                    $arrival [expr {[dict get $inputs $corner] - $arrival}] [$best getName]]
            }
        }
    }
}

# Registers next to the ports, through buffers and inverters.
proc port_registers {} {
    concat [input_registers] [output_registers]
}

proc input_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set nets [list $net]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set found [plain_name $inst] 1
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        lappend nets [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

proc output_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] eq "INPUT"} continue
        set register [driving_register_of_net $net]
        if {$register ne ""} {
            dict set found [plain_name $register] 1
        }
    }
    dict keys $found
}

# Mean clock arrival of every register of a clock, per corner.
proc mean_arrivals {clock} {
    set means {}
    set registers [lmap cell [all_registers -clock $clock -edge_triggered] { get_full_name $cell }]
    foreach corner $::corners {
        dict set means $corner [mean [lmap register $registers {
            set pin [get_pins -quiet $register/CLK]
            if {$pin eq ""} continue
            clock_arrival $pin $corner
        }]]
    }
    return $means
}

# Offset of a group of registers from the mean, per corner.
proc group_offsets {registers means} {
    dict map {corner mean} $means {
        expr {[mean [lmap register $registers { clock_arrival [get_pins $register/CLK] $corner }]] - $mean}
    }
}

# INPUT REGISTER CLOCKS
# An input path must cover the clock of its register less the early clock of
# the reference, so a register clocked late needs hold buffers on every bit.
# A leaf buffer that clocks mostly input registers, later than the lead before
# the mean, is fed from the net one level up. Where that takes its registers
# further ahead than the floor in any corner, it goes back.
proc advance_input_registers {clock lead floor report} {
    set block [ord::get_db_block]
    set by_name {}
    foreach inst [$block getInsts] {
        dict set by_name [plain_name $inst] $inst
    }
    set clocked [lmap cell [all_registers -clock $clock -edge_triggered] { get_full_name $cell }]
    set leaves {}
    foreach name [input_registers] {
        if {$name ni $clocked} continue
        set pin [[dict get $by_name $name] findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set driver [driver_of [$pin getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend leaves [$driver getInst] $name
    }
    set means [mean_arrivals $clock]
    puts $report [format "%-28s %5s %8s %8s %8s %8s  %s" leaf inputs ss_ps ff_ps new_ss new_ff outcome]

    set moved {}
    dict for {leaf registers} $leaves {
        set sinks 0
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { incr sinks }
        }
        set offsets [group_offsets $registers $means]
        set parent [driver_of [[$leaf findITerm A] getNet]]
        set outcome ""
        if {2 * [llength $registers] < $sinks} {
            set outcome "shared"
        } elseif {[dict get $offsets FF] < -$lead} {
            set outcome "early enough"
        } elseif {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
            set outcome "no buffer above"
        }
        if {$outcome ne ""} {
            puts $report [format "%-28s %5d %+8.1f %+8.1f %8s %8s  %s" [$leaf getName] [llength $registers] \
                [dict get $offsets SS] [dict get $offsets FF] - - $outcome]
            continue
        }
        set input [$leaf findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect [[[$parent getInst] findITerm A] getNet]
        lappend moved $leaf $old $registers $offsets
    }
    price_wires

    foreach {leaf old registers offsets} $moved {
        set after [group_offsets $registers $means]
        set outcome "moved up"
        if {min([dict get $after SS], [dict get $after FF]) < $floor} {
            set input [$leaf findITerm A]
            $input disconnect
            $input connect $old
            set outcome "taken back"
        }
        puts $report [format "%-28s %5d %+8.1f %+8.1f %+8.1f %+8.1f  %s" [$leaf getName] [llength $registers] \
            [dict get $offsets SS] [dict get $offsets FF] [dict get $after SS] [dict get $after FF] $outcome]
    }
    price_wires
}

proc driving_register_of_net {net} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# How far the clock of the port registers lies from the mean arrival at every
# register of the clock, per corner.
proc report_port_registers {clock file} {
    set out [open $file w]
    set registers [lmap cell [all_registers -clock $clock -edge_triggered] { get_full_name $cell }]
    set ports {}
    foreach register [port_registers] {
        if {[lsearch -exact $registers $register] >= 0} { lappend ports $register }
    }
    puts $out [format "%-3s %8s %9s %9s %9s %7s" corner mean_ps early_ps late_ps registers over_30]
    foreach corner $::corners {
        set average [mean [lmap register $registers {
            set pin [get_pins -quiet $register/CLK]
            if {$pin eq ""} continue
            clock_arrival $pin $corner
        }]]
        set offsets [lmap register $ports { expr {[clock_arrival [get_pins $register/CLK] $corner] - $average} }]
        set over [llength [lmap offset $offsets { expr {abs($offset) > 30.0 ? 1 : [continue]} }]]
        puts $out [format "%-3s %8.1f %+9.1f %+9.1f %9d %7d" $corner $average \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $ports] $over]
    }
    close $out
}
