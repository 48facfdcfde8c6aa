source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# AREA
# Flops are counted at the size of their scan twins, since the swap follows.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# OUTLINE
# The core is set by the utilization and the aspect, but it must hold the
# SRAM row with a strip of cells at each end.
set sram [lindex $macros 0]
set sram_width [um [[$sram getMaster] getWidth]]
set sram_height [um [[$sram getMaster] getHeight]]
set pair_width [expr {2 * $sram_width + $channel_width}]
set row_width [expr {[llength $macros] / 2 * $pair_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {max($aspect * $core_height, $row_width + 2 * $edge_strip)}]

set row_height 0.27
set site_width 0.054
set core_height [expr {2.16 * ceil($core_height / 2.16)}]
set core_width [expr {$site_width * 8 * ceil($core_width / ($site_width * 8))}]

# The outline was frozen with the RTL at 56% utilization of the synthesized
# cells and the SRAMs; later netlists keep it.
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech_tracks
set_layers

set report [open $reports/floorplan.rpt w]
puts $report [format "cell area %.1f um2 (flops as scan flops), macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM ROW
# Pair k holds bank k on the west (mirrored, pins east) and bank k+8 on the
# east (pins west), with the pins facing the channel between them. The bank
# number is the last index in the instance name.
set pairs [expr {[llength $macros] / 2}]
set banks {}
foreach inst $macros {
    if {![regexp {(\d+)\D*$} [$inst getName] -> bank]} {
        error "no bank number in [$inst getName]"
    }
    dict set banks [scan $bank %d] $inst
}
if {[lsort -integer [dict keys $banks]] ne [lsort -integer [lsearch -all [lrepeat [llength $macros] x] x]]} {
    error "the SRAMs are not numbered 0 to [expr {[llength $macros] - 1}]"
}

# The row's bottom sits on a multiple of 2.16 um, where the rows and the M4
# tracks of the macro pins line up.
set row_x [expr {$core_margin + $site_width * round(($core_width - $row_width) / 2 / $site_width)}]
set row_y [expr {2.16 * round(($die_height - $sram_height) / 2 / 2.16)}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [expr {$row_x + $pair * $pair_width}]
    set east_x [expr {$west_x + $sram_width + $channel_width}]
    place_macro -macro_name [[dict get $banks $pair] getName] -location [list $west_x $row_y] -orientation MY -exact
    place_macro -macro_name [[dict get $banks [expr {$pair + $pairs}]] getName] -location [list $east_x $row_y] -orientation R0 -exact
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

# ROWS AND TAPS
# The halo is cut out of the rows around each macro. The short rows in the
# channels keep a tap at each end, which covers them.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# Only the two mouths of a channel keep their rows, for the hold buffers of the
# SRAM inputs. Global placement is kept out of them, legalization is not.
for {set pair 0} {$pair < $pairs} {incr pair} {
    set left [[[dict get $banks $pair] getBBox] xMax]
    set right [[[dict get $banks [expr {$pair + $pairs}]] getBBox] xMin]
    set bottom [[[dict get $banks $pair] getBBox] yMin]
    set top [[[dict get $banks $pair] getBBox] yMax]
    set inner_bottom [expr {$bottom + [dbu $mouth_depth]}]
    set inner_top [expr {$top - [dbu $mouth_depth]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $inner_bottom && [$box yMax] <= $inner_top} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $left && [$box xMax] <= $right
                && [$box yMin] >= $inner_bottom && [$box yMax] <= $inner_top} {
            odb::dbInst_destroy $inst
        }
    }
    [odb::dbBlockage_create $block $left [expr {$bottom - [dbu $macro_halo]}] $right $inner_bottom] setSoft
    [odb::dbBlockage_create $block $left $inner_top $right [expr {$top + [dbu $macro_halo]}]] setSoft
}

# PINS
# The pins stay where release 1.3 put them, since the chip's top level is
# wired to them, so they come from a table of that release's abstract.
place_pins_from_table $::env(FLOW_SCRIPTS)/$pin_table

# CHECKS
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Every row piece keeps a tap, since the sign-off rule counts rows as well as cells.
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach span [dict get $tapped [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set found 1 }
        }
    }
    if {!$found} { incr bare }
}
if {$bare} {
    error "$bare rows have no tap"
}

save_stage
