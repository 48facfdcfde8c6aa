source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Scan flops of one clock, in a serpentine over horizontal bands of the core,
# so that neighbours in the list stand near each other.
proc serpentine {clock bands} {
    set core [[ord::get_db_block] getCoreArea]
    set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
    set keyed {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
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
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# CHAINS
# Chains 0 to 15 run on clk and chain 16 on pclk, each through one clock only.
# The synchronizers keep their plain flops, so no chain starts or ends in one.
set plan [list clk 16 0 pclk 1 16]
set record [open [file dirname $::env(FLOW_OUT)]/chains.tsv w]
puts $record "chain\tposition\tclock\tinstance"
set report [open $reports/scan_stitch.rpt w]
foreach {clock chains first_chain} $plan {
    set flops [serpentine $clock 16]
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

        set previous [port_net "scan_in\[$index\]"]
        set position 0
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $record "$index\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
            incr position
        }
        drive_scan_out "scan_out\[$index\]" $previous
        puts $report [format "chain %2d  %-4s  %5d flops" $index $clock [llength $members]]
    }
}
close $record

# Every scan flop must now sit on a chain.
set open_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
puts $report "scan flops outside a chain: $open_inputs"
close $report
if {$open_inputs} {
    error "$open_inputs scan flops are on no chain"
}

save_stage
