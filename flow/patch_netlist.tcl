set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
source $::env(PATCH_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# START CELLS
# Every cell of the released layout keeps its place and size. Fill comes out
# for the new cells and goes back at the end.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set touched {}

# CONE CELLS AND NETS
foreach entry $eco_cells {
    lassign $entry name master
    odb::dbInst_create $block [$db findMaster $master] $name
}
set cone_nets {}
foreach entry $eco_pins {
    lassign $entry name pin kind target
    if {$kind eq "cone" && ![dict exists $cone_nets $target]} {
        dict set cone_nets $target [odb::dbNet_create $block $target]
    }
}

# NEW REGISTERS
# They become scan flops of the same drive, as the scan swap made every other.
set new_flops {}
foreach name $eco_new_registers master $eco_new_register_masters {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "new register $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [escaped $name]]
    set output [odb::dbNet_create $block ${patch_prefix}q[llength $new_flops]]
    [$flop findITerm QN] connect $output
    dict set new_flops $name $flop
}

# LEAVES
# Register outputs and ports are found under their own names. A port's logic
# hangs behind its port buffer. The new gates on a net of the released layout
# hang behind a buffer of their own beside its driver, so that the net's own
# paths see one small load more.
set isolated {}
proc isolate {net} {
    global block db isolated
    if {[dict exists $isolated [$net getName]]} {
        return [dict get $isolated [$net getName]]
    }
    set index [dict size $isolated]
    set buffer [odb::dbInst_create $block [$db findMaster $::patch_isolation_buffer] ${::patch_prefix}isolation$index]
    set output [odb::dbNet_create $block ${::patch_prefix}isolated$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set driver [driver_of $net]
    if {$driver ne ""} {
        $buffer setLocation {*}[[$driver getInst] getLocation]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
    }
    lappend ::new_isolation $buffer
    dict set ::touched [$net getName] $net
    dict set isolated [$net getName] $output
    return $output
}
set new_isolation {}

proc leaf_net {kind name {pin ""}} {
    global block new_flops cone_nets
    switch $kind {
        cone { return [dict get $cone_nets $name] }
        new { return [[[dict get $new_flops $name] findITerm $pin] getNet] }
        reg {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "register $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $::patch_prefix[llength [$block getNets]]]
                [$inst findITerm $pin] connect $net
            }
            return [isolate $net]
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
            return [isolate $net]
        }
        default { error "unknown leaf $kind $name" }
    }
}

foreach entry $eco_pins {
    lassign $entry name pin kind target target_pin
    set net [leaf_net $kind $target $target_pin]
    [[$block findInst $name] findITerm $pin] connect $net
    dict set touched [$net getName] $net
}

# CHANGED ENDS
# The D pin of a changed register moves to its new cone. The old cone is
# left without loads and is removed below.
set old_nets {}
foreach entry $eco_ends {
    lassign $entry name pin kind target target_pin
    if {[dict exists $new_flops $name]} {
        set iterm [[dict get $new_flops $name] findITerm $pin]
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        lappend old_nets $old
        dict set touched [$old getName] $old
    }
    set net [leaf_net $kind $target $target_pin]
    $iterm connect $net
    dict set touched [$net getName] $net
}

# DEAD LOGIC
# Gates whose outputs drive nothing go, and their input nets are looked at in
# turn. Registers, macros, clock cells and ports are never removed.
set removed {}
set queue [lmap net $old_nets { $net getName }]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TAP|fakeram)} $master] || [$driver isBlock]} continue
    set outputs_used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr outputs_used
        }
    }
    if {$outputs_used} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched [$input getName] $input
        lappend queue [$input getName]
    }
}

# FIRST PLACES
# A new cell starts at the mean of the pins it connects to, new cells
# included, over a few rounds, and legalization then finds it a free site.
set new_insts [concat [lmap entry $eco_cells { $block findInst [lindex $entry 0] }] [dict values $new_flops]]
set all_new [concat $new_insts $new_isolation]
set core [$block getCoreArea]
foreach inst $new_insts {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        }
    }
}

# CLOCK TAPS
# A new flop takes the nearest leaf net of the clk tree ahead of every clock
# gate, and the tree is not rebuilt.
set leaves {}
foreach net [ungated_tree_nets clk] {
    set sinks [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue
    }]
    set driver [driver_of $net]
    if {[llength $sinks] && $driver ne ""} {
        dict set leaves $net [center_of $driver]
    }
}
set taps {}
dict for {name flop} $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e12
    dict for {net where} $leaves {
        lassign $where tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect $best
    dict set touched [$best getName] $best
    lappend taps [list $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# SCAN STITCH
# The new flops go into the clk chain ahead of the nearest scan flop on a leaf
# of the ungated tree, and take its scan enable.
set clk_flops [scan_flops clk]
lassign [list 0 0] sum_x sum_y
dict for {name flop} $new_flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / double([dict size $new_flops])}]
set center_y [expr {$sum_y / double([dict size $new_flops])}]
set next ""
set next_distance 1e12
foreach flop $clk_flops {
    if {[dict exists $new_flops [plain_name $flop]]} continue
    if {![dict exists $leaves [[$flop findITerm CLK] getNet]]} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $next_distance} {
        set next $flop
        set next_distance $distance
    }
}
set chain_in [[$next findITerm SI] getNet]
set enable [[$next findITerm SE] getNet]
[$next findITerm SI] disconnect
set order [lsort -command {apply {{a b} {
    expr {[lindex [[dict get $::new_flops $a] getLocation] 0] - [lindex [[dict get $::new_flops $b] getLocation] 0]}
}}} [dict keys $new_flops]]
set previous $chain_in
foreach name $order {
    set flop [dict get $new_flops $name]
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    dict set touched [$previous getName] $previous
    set previous [[$flop findITerm QN] getNet]
}
[$next findITerm SI] connect $previous
dict set touched [$enable getName] $enable
set next_name [plain_name $next]

set chains_in [open $::env(PATCH_CHAINS_IN)]
set chains_out [open [file dirname $::env(FLOW_OUT)]/chains.txt w]
set placed_in_chain 0
foreach line [split [string trimright [read $chains_in] \n] \n] {
    if {$line eq $next_name} {
        foreach name $order { puts $chains_out $name }
        set placed_in_chain 1
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out
if {!$placed_in_chain} { error "$next_name is not in the chain record" }

# LEGALIZATION
# Every start cell is locked, so only the new cells move.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $all_new {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $reports/patch_placement.rpt

# ROUTES OF THE CHANGED NETS
# Every net whose pins changed loses its wires and is routed again.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_details $reports/patch_drc.rpt $route_min_layer $route_max_layer $route_time_limit
set faults [count_wiring_faults]

save_stage
write_verilog -remove_cells [concat $tap_master $fill_masters] [file rootname $::env(FLOW_OUT)].v

# RECORD
set out [open $reports/patch.rpt w]
puts $out "cells added [llength $all_new]"
foreach inst $all_new {
    lassign [$inst getLocation] x y
    puts $out [format "  %-48s %-24s %9.3f %9.3f" [plain_name $inst] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $out "cells removed [llength $removed]"
foreach entry $removed {
    puts $out "  [string map {\\ {}} [lindex $entry 0]] [lindex $entry 1]"
}
puts $out "clock taps [llength $taps]"
foreach entry $taps {
    puts $out [format "  %-40s %-24s %7.1f um" {*}$entry]
}
puts $out "scan chain: new flops ahead of $next_name"
puts $out "nets rewired [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $out "  [string map {\\ {}} $name]"
}
puts $out "wiring faults $faults"
close $out

set wires extracted
price_wires
report_stage patch_netlist
