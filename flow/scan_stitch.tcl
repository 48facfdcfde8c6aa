source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Scan flops of one clock, in a serpentine over horizontal bands of the core,
# so that neighbours in the list stand near each other.
proc serpentine {clock bands} {
    set core [[ord::get_db_block] getCoreArea]
    set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
    set keyed {}
    foreach inst [scan_flops $clock] {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# CHAINS
# Chains 0 to 15 run on clk and chain 16 on pclk, each through one clock only.
# The synchronizers keep their plain flops, so no chain starts or ends in one.
set plan [list clk 16 0 pclk 1 16]
set record [open [file dirname $::env(FLOW_OUT)]/chains.txt w]
set report [open $reports/scan_stitch.rpt w]
foreach {clock chains first_chain} $plan {
    stitch_chains [serpentine $clock 16] $clock $chains $first_chain $record $report
}
close $record
check_chains $report
close $report

save_stage
