set corners {SS FF}
set clock_tree_built 1
set wires spef
set spef_file $::env(ARRIVAL_SPEF)
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# Clock arrival at every register and SRAM clock pin, midway between early
# and late, one line a pin.
set out [open $::env(ARRIVAL_OUT) w]
puts $out "pin\tSS_ps\tFF_ps"
foreach cell [all_registers -edge_triggered] {
    set name [get_full_name $cell]
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name/clk]
    }
    if {$pin eq ""} {
        error "register $name has no clock pin"
    }
    puts $out [format "%s\t%.1f\t%.1f" [get_full_name $pin] [clock_arrival $pin SS] [clock_arrival $pin FF]]
}
close $out
