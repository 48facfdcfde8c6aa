# Scan flops of one clock, as database instances.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The tie goes, and the port moves onto the
# output of the chain's last flop.
proc drive_scan_out {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [llength [$old getBTerms]]
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {![llength [$old getITerms]]} {
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

# Cut the ordered flops into chains of equal length and wire them from
# scan_in to scan_out. The chain order goes to the record, a chain line and
# then its flops from scan_in on.
proc stitch_chains {flops clock chains first_chain record report} {
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [expr {$first_chain + $chain}]
        set start [expr {$chain * $count / $chains}]
        set end [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $flops $start $end]

        # A flop whose output already drives a port cannot also end the chain,
        # so the last free one nearest the end takes that place.
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![llength [[[[lindex $members $last] findITerm QN] getNet] getBTerms]]} break
        }
        if {$last < 0} {
            error "chain $index has no flop that can drive scan_out"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        puts $record "chain $index $clock"
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $record [string map {\\ {}} [$inst getName]]
        }
        drive_scan_out "scan_out\[$index\]" $previous
        puts $report [format "chain %2d  %-4s  %5d flops" $index $clock [llength $members]]
    }
}

# Every scan flop must sit on a chain.
proc check_chains {report} {
    set open_inputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_inputs
        }
    }
    puts $report "scan flops outside a chain: $open_inputs"
    if {$open_inputs} {
        error "$open_inputs scan flops are on no chain"
    }
}

# Scan flops of one clock in chain order once the tree is built: the tree is
# walked from the port, the later branch first, and the flops of each net
# follow each other nearest first. Neighbours in a chain then share the most
# of their clock path, where derates cancel, and a step to the next branch
# mostly goes to an earlier clock, which helps shift hold.
proc tree_order {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set ::chain_order {}
    set ::chain_steps 0
    set ::chain_where {}
    walk_clock_net $net
    return $::chain_order
}

proc walk_clock_net {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set members {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend members $inst
        } elseif {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]"]
                    lappend branches [list [clock_arrival $pin FF] [$output getNet]]
                }
            }
        }
    }

    # Flops of this net, nearest first from where the chain stands.
    if {[llength $members]} {
        incr ::chain_steps
    }
    while {[llength $members]} {
        set nearest 0
        if {[llength $::chain_where]} {
            lassign $::chain_where last_x last_y
            set nearest_distance 1e18
            set position 0
            foreach inst $members {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$distance < $nearest_distance} {
                    set nearest_distance $distance
                    set nearest $position
                }
                incr position
            }
        }
        set inst [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend ::chain_order $inst
        set ::chain_where [$inst getLocation]
    }

    foreach branch [lsort -real -decreasing -index 0 $branches] {
        walk_clock_net [lindex $branch 1]
    }
}

# Buffers and inverters left without loads after the chains moved. Spare
# cells have no loads by design and are kept.
proc remove_dead_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    return $removed
}
