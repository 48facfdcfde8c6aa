# Spread ports evenly along one die edge, in the order given, one pin per
# slot on the layer's tracks. West and east run top to bottom, north runs
# west to east.
proc spread_pins {ports edge layer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set clear [expr {round($::pin_corner_clear * $dbu)}]

    if {$edge eq "north"} {
        set coordinates [$grid getGridX]
        set low [expr {[$die xMin] + $clear}]
        set high [expr {[$die xMax] - $clear}]
    } else {
        set coordinates [lreverse [$grid getGridY]]
        set low [expr {[$die yMin] + $clear}]
        set high [expr {[$die yMax] - $clear}]
    }
    set tracks [lmap coordinate $coordinates {
        if {$coordinate < $low || $coordinate > $high} continue
        set coordinate
    }]
    set count [llength $ports]
    if {$count > [llength $tracks]} {
        error "spread_pins: $count ports on the $edge edge, only [llength $tracks] tracks of $layer"
    }
    set step [expr {[llength $tracks] / double($count)}]

    set index 0
    foreach port $ports {
        set along [expr {[lindex $tracks [expr {int(($index + 0.5) * $step)}]] / double($dbu)}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Ports that match the patterns, bit by bit in the order of the patterns.
proc edge_ports {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    }
    return $ports
}

# Order ports by where their cells stand along the edge: by y, top first, on
# the west and east, by x on the north.
proc order_by_cells {ports edge} {
    set block [ord::get_db_block]
    set keyed {}
    set key 0.0
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        set sum 0.0
        set count 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                if {$edge eq "north"} {
                    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                } else {
                    set sum [expr {$sum - ([$box yMin] + [$box yMax]) / 2.0}]
                }
                incr count
            }
        }
        # A port without cells stays beside the one before it.
        if {$count} {
            set key [expr {$sum / $count}]
        }
        lappend keyed [list $key $port]
    }
    lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }
}
