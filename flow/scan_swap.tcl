source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# SWAP
# Every DFFHQN becomes the SDFH of its drive. The masters differ in pin count,
# so each flop is made anew under its own name. Synchronizer flops have an
# asynchronous reset and no scan twin, so they stay as they are. SI stays open
# until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set left [llength [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set inst
}]]
set report [open $reports/scan_swap.rpt w]
puts $report "scan flops $swapped"
puts $report "plain flops left $left (synchronizers)"
close $report

save_stage
