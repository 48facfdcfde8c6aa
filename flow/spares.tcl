source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# REGIONS
# The SRAM row splits the rows into a band below it, a band above it and a
# strip at each end. Halos and channels have no rows for the spares.
set row_x1 1e12
set row_y1 1e12
set row_x2 -1e12
set row_y2 -1e12
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row_x1 [expr {min($row_x1, [$box xMin])}]
    set row_y1 [expr {min($row_y1, [$box yMin])}]
    set row_x2 [expr {max($row_x2, [$box xMax])}]
    set row_y2 [expr {max($row_y2, [$box yMax])}]
}
set core [$block getCoreArea]
set halo [dbu $macro_halo]
set regions [dict create \
    south [list [$core xMin] [$core yMin] [$core xMax] [expr {$row_y1 - $halo}]] \
    north [list [$core xMin] [expr {$row_y2 + $halo}] [$core xMax] [$core yMax]] \
    west [list [$core xMin] $row_y1 [expr {$row_x1 - $halo}] $row_y2] \
    east [list [expr {$row_x2 + $halo}] $row_y1 [$core xMax] $row_y2]]

# The channels between SRAM pairs open into the bands. Their mouths carry the
# SRAM pins' wires and hold buffers, so no cluster stands in front of one.
set mouths {}
set sorted [lsort -integer -index 0 $macro_boxes]
for {set index 0} {$index + 1 < [llength $sorted]} {incr index} {
    set left [lindex $sorted $index 2]
    set right [lindex $sorted [expr {$index + 1}] 0]
    if {$right - $left > $halo} {
        lappend mouths [list [expr {$left - [dbu $spare_mouth_clear]}] [expr {$right + [dbu $spare_mouth_clear]}]]
    }
}

# CLUSTER SITES
# Each band holds lines of clusters, at heights given as fractions of the
# band from the die edge towards the SRAM row, and each line is offset by
# half a pitch from the one before, so that the farthest row position lies
# between three clusters. Each strip holds a column of clusters at its
# middle.
set sites {}
foreach band {south north} {
    lassign [dict get $regions $band] x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set columns [expr {int(ceil($width / double([dbu $spare_pitch])))}]
    set step [expr {$width / double($columns)}]
    set line 0
    foreach height $spare_line_heights {
        set y [expr {$band eq "south" ? $y1 + $height * ($y2 - $y1) : $y2 - $height * ($y2 - $y1)}]
        set offset [expr {$line % 2 ? 0.0 : 0.5}]
        for {set column 0} {$column < $columns + ($line % 2)} {incr column} {
            set x [expr {$x1 + ($column + $offset) * $step}]
            lappend sites [list $band [expr {round(min(max($x, $x1), $x2))}] [expr {round($y)}]]
        }
        incr line
    }
}
foreach strip {west east} {
    lassign [dict get $regions $strip] x1 y1 x2 y2
    for {set index 0} {$index < $spare_strip_clusters} {incr index} {
        set y [expr {$y1 + ($index + 0.5) * ($y2 - $y1) / double($spare_strip_clusters)}]
        lappend sites [list $strip [expr {($x1 + $x2) / 2}] [expr {round($y)}]]
    }
}

# Control logic gets one more cluster at the centre of each unit's registers,
# since most fixes after tape-out land there. A unit on another clock gets
# its cluster's flops on that clock.
foreach {unit clock} $spare_control_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "no registers of $unit"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    set nearest ""
    set best 1e18
    dict for {name box} $regions {
        lassign $box x1 y1 x2 y2
        set dx [expr {max($x1 - $x, 0, $x - $x2)}]
        set dy [expr {max($y1 - $y, 0, $y - $y2)}]
        if {$dx + $dy < $best} {
            set best [expr {$dx + $dy}]
            set nearest $name
        }
    }
    lassign [dict get $regions $nearest] x1 y1 x2 y2
    lappend sites [list $nearest [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}] $unit $clock]
}
if {[llength $sites] != $spare_clusters} {
    error "[llength $sites] cluster sites found, the plan has $spare_clusters"
}

# ROWS AND BLOCKED SPANS
# Fixed cells (taps, end caps) block their span of a row, and so does each
# cluster once placed.
set cells {}
foreach {master count} $spare_mix {
    set object [[ord::get_db] findMaster $master]
    if {$object eq "NULL"} {
        error "no master $master"
    }
    lappend cells [list $master $object $count]
}
set cluster_width [expr {2 * [dbu $spare_gap]}]
foreach entry $cells {
    lassign $entry name master count
    set cluster_width [expr {$cluster_width + $count * [$master getWidth]}]
}
foreach name $spare_tie_cells {
    set cluster_width [expr {$cluster_width + [[[ord::get_db] findMaster $name] getWidth]}]
}

set blocked {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
proc span_free {row x1 x2} {
    set box [$row getBBox]
    if {$x1 < [$box xMin] || $x2 > [$box xMax]} { return 0 }
    if {[dict exists $::blocked [$box yMin]]} {
        foreach span [dict get $::blocked [$box yMin]] {
            if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} { return 0 }
        }
    }
    foreach mouth $::mouths {
        if {[$box yMin] > $::row_y2 + [dbu $::spare_mouth_depth] || [$box yMax] < $::row_y1 - [dbu $::spare_mouth_depth]} break
        if {$x1 < [lindex $mouth 1] && [lindex $mouth 0] < $x2} { return 0 }
    }
    return 1
}

# The rows of a region, nearest the site first, and in each the free span
# nearest the site on the site grid.
proc find_span {region x y width} {
    lassign [dict get $::regions $region] x1 y1 x2 y2
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set origin [[$row getBBox] xMin]
        set site [$row getSpacing]
        set start [expr {$origin + $site * round(($x - $width / 2 - $origin) / double($site))}]
        for {set shift 0} {$shift < [dbu 40]} {incr shift $site} {
            foreach candidate [list [expr {$start + $shift}] [expr {$start - $shift}]] {
                if {$candidate < $x1 || $candidate + $width > $x2} continue
                if {[span_free $row $candidate [expr {$candidate + $width}]]} {
                    return [list $row $candidate]
                }
            }
        }
    }
    error "no free span of [um $width] um near ([um $x], [um $y]) in the $region region"
}

# CLUSTERS
# The cells stand side by side in one row, ties at both ends, with a gap on
# each side. Gate inputs go to the tie-low cell, and the tie-high output stays
# open until a fix needs it. Flops get their clock ungated from its port net
# and scan_en, so that the chains and the tree take them like any core flop.
# Their D is tied, and SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open [file dirname $::env(FLOW_OUT)]/spares.txt w]
set report [open $reports/spares.rpt w]
puts $record "# cluster region x y (um), then its cells: name master x y orient tied pins"
set number 0
foreach site $sites {
    lassign $site region x y unit clock
    if {$clock eq ""} {
        set clock clk
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set cluster [format "%sc%02d" $spare_prefix $number]
    lassign [find_span $region $x $y $cluster_width] row left
    set orient [$row getOrient]
    set bottom [[$row getBBox] yMin]
    puts $record [format "cluster %s %s %.3f %.3f" $cluster $region [um [expr {$left + $cluster_width / 2}]] [um $bottom]]
    puts $report [format "%-14s %-6s %8.3f %8.3f  %-4s %s" $cluster $region [um $left] [um $bottom] $clock $unit]

    set x [expr {$left + [dbu $spare_gap]}]
    set placed {}
    set tie_low [odb::dbNet_create $block ${cluster}_low]
    foreach {kind master} [list high [lindex $spare_tie_cells 0] low [lindex $spare_tie_cells 1]] {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_tie_$kind]
        if {$kind eq "low"} {
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $tie_low }
            }
        }
        lappend placed $inst
    }
    foreach entry $cells {
        lassign $entry name master count
        set short [string tolower [lindex [split $name _] 0]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $cluster $short $index]]
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                switch -- $pin {
                    CLK { [$inst findITerm $pin] connect $clock_net }
                    SE { [$inst findITerm $pin] connect $scan_enable }
                    SI { }
                    default { [$inst findITerm $pin] connect $tie_low }
                }
            }
            if {[$inst findITerm QN] ne "NULL"} {
                [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
            }
            lappend placed $inst
        }
    }
    # The tie-high cell stands at the far end, after the gates.
    set placed [concat [lrange $placed 1 end] [lrange $placed 0 0]]

    foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $x $bottom
        $inst setPlacementStatus LOCKED
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        set tied {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $tie_low} { lappend tied [[$iterm getMTerm] getName] }
        }
        puts $record [format "  %s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
            [um $x] [um $bottom] $orient [join $tied ,]]
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    $tie_low setDoNotTouch 1
    dict lappend blocked $bottom [list $left [expr {$left + $cluster_width}]]
    incr number
}
close $record
global_connect

# COST
set area 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    incr count
}
puts $report [format "clusters %d, cells %d, area %.1f um2" $number $count $area]
close $report

save_stage
