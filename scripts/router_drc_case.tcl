# Routing obstructions on M2 to M5 over the standard cell nearest the middle
# of the core, where signal wires run on every one of those layers. The
# router's checker marks each wire that such an obstruction overlaps.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
set best 1e18
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle_x) + abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $inst
    }
}
if {$nearest eq ""} {
    error "no standard cell in the core"
}

set box [$nearest getBBox]
set half [expr {$dbu / 2}]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
foreach name {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
puts "obstructions over [$nearest getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
write_db $::env(CASE_OUT)
