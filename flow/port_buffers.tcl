# Ports whose net meets a cell other than a repeater (buffer, inverter or
# delay cell). The clock ports feed the tree, and test_mode is constant in
# both modes.
proc ports_without_buffer {} {
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in $::unbuffered_ports} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
