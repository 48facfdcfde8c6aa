# Place every signal port on the rectangle that the pin table gives it, so
# that the pins stay where the chip's top level wires them.
proc place_pins_from_table {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $path]
    set placed 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin table: $name is no port of the block"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pin table: $name is on $layer_name, which the technology lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        $bpin setPlacementStatus FIRM
        incr placed
    }
    close $handle
    set ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
    if {$placed != $ports} {
        error "pin table places $placed pins, the block has $ports signal ports"
    }
    return $placed
}
