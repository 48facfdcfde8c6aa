# Figures of a stage: slack, cells, flavours, utilization and the cell
# density of each band of the floorplan.
proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $::reports/$stage.rpt w]

    # TIMING
    puts $out "corners $::corners"
    puts $out [format "setup wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
    puts $out [format "setup tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    if {[llength $::corners] > 1} {
        puts $out [format "hold wns %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
        puts $out [format "hold tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
    }

    # CELLS
    set cells 0
    set taps 0
    set slvt 0
    set flops 0
    set buffers 0
    set hold_buffers 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set bands {north 0.0 south 0.0 strips 0.0 channels 0.0}
    lassign [sram_row_box] row_x0 row_y0 row_x1 row_y1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        switch -glob -- [$master getType] {
            CORE_WELLTAP { incr taps; set tap_area [expr {$tap_area + $area}]; continue }
            CORE_SPACER - CORE_ANTENNACELL { continue }
        }
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { incr flops }
        if {[string match BUF* [$master getName]]} { incr buffers }
        if {[string match hold* [$inst getName]]} { incr hold_buffers }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y >= $row_y1} {
            set band north
        } elseif {$y <= $row_y0} {
            set band south
        } elseif {$x <= $row_x0 || $x >= $row_x1} {
            set band strips
        } else {
            set band channels
        }
        dict set bands $band [expr {[dict get $bands $band] + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    puts $out "placed cells $cells (no taps, fill or decap)"
    puts $out "flops $flops"
    puts $out "buffers $buffers"
    puts $out "hold buffers $hold_buffers"
    puts $out "taps $taps"
    puts $out [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
    puts $out [format "cell area %.1f um2, tap area %.1f um2, macro area %.1f um2" $cell_area $tap_area $macro_area]
    puts $out [format "core area %.1f um2, utilization %.1f%%" $core_area \
        [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

    # BANDS
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    set band_area [dict create \
        north [expr {($core_x1 - $core_x0) * ($core_y1 - $row_y1 / double($dbu))}] \
        south [expr {($core_x1 - $core_x0) * ($row_y0 / double($dbu) - $core_y0)}] \
        strips [expr {(($row_x0 / double($dbu) - $core_x0) + ($core_x1 - $row_x1 / double($dbu))) * ($row_y1 - $row_y0) / double($dbu)}]]
    foreach band {north south strips} {
        puts $out [format "density %-6s %.1f%% (%.1f of %.1f um2)" $band \
            [expr {100 * [dict get $bands $band] / [dict get $band_area $band]}] \
            [dict get $bands $band] [dict get $band_area $band]]
    }
    puts $out [format "cells in channels %.1f um2" [dict get $bands channels]]
    close $out

    report_checks -path_delay max -group_path_count 10 -format end > $::reports/${stage}_endpoints.rpt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::reports/${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.rpt
}

# The box of the SRAM row, in database units.
proc sram_row_box {} {
    set boxes [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getBBox
    }]
    list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
         [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
         [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
         [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}

# Clock arrival at a pin in one corner, midway between early and late.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# The register behind an input pin, through inverters and buffers, or "".
proc driving_register {iterm} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} { return $driver }
        if {![regexp {^(INV|BUF|HB)} $master]} { return "" }
        set iterm [$driver findITerm A]
    }
    return ""
}

# How far each SRAM is clocked ahead of the registers that drive its inputs.
proc report_clock_arrivals {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out [format "%-32s %-3s %8s %8s %8s" sram corner sram_ps inputs_ps lead_ps]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set registers {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
            set register [driving_register $iterm]
            if {$register ne ""} {
                dict set registers [$register getName] 1
            }
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach corner $::corners {
            set sram [clock_arrival [get_pins $name/clk] $corner]
            set sum 0.0
            foreach register [dict keys $registers] {
                set sum [expr {$sum + [clock_arrival [get_pins [string map {\\ {}} $register]/CLK] $corner]}]
            }
            set mean [expr {$sum / max(1, [dict size $registers])}]
            puts $out [format "%-32s %-3s %8.1f %8.1f %8.1f  (%d registers)" $name $corner $sram $mean \
                [expr {$mean - $sram}] [dict size $registers]]
        }
    }
    close $out
}
