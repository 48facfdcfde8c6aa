# INPUTS
# BREAKDOWN_ACTIVITY holds one line per pin, as the power step of sign-off
# writes it: set "::so::activity(INSTANCE.PIN)" {DENSITY_PER_S DUTY}.
# BREAKDOWN_MACRO_LIB and BREAKDOWN_CORNER (TT) are optional.
foreach name {BREAKDOWN_DEF BREAKDOWN_SPEF BREAKDOWN_ACTIVITY BREAKDOWN_OUT FLOW_HOME TECH_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "breakdown: $name is not set"
        exit 2
    }
}
foreach name {BREAKDOWN_DEF BREAKDOWN_SPEF BREAKDOWN_ACTIVITY} {
    if {![file readable $::env($name)]} {
        puts stderr "breakdown: cannot read $::env($name) ($name)"
        exit 2
    }
}
set corner TT
if {[info exists ::env(BREAKDOWN_CORNER)] && $::env(BREAKDOWN_CORNER) ne ""} {
    set corner $::env(BREAKDOWN_CORNER)
}
set out_dir $::env(BREAKDOWN_OUT)
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
file mkdir $out_dir
set_thread_count 4

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
if {[info exists ::env(BREAKDOWN_MACRO_LIB)] && $::env(BREAKDOWN_MACRO_LIB) ne ""} {
    set macro_lib $::env(BREAKDOWN_MACRO_LIB)
}
foreach path [concat $tech_lef [cell_lefs $flavours] $macro_lef $macro_lib [corner_libs $corner $flavours]] {
    if {![file readable $path]} {
        puts stderr "breakdown: cannot read $path"
        exit 2
    }
}

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib [corner_libs $corner $flavours] {
    read_liberty $lib
}
read_liberty $macro_lib
read_lef $tech_lef
foreach lef [cell_lefs $flavours] {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(BREAKDOWN_DEF)
read_spef $::env(BREAKDOWN_SPEF)

# PORT ENVIRONMENT
# The same drivers and loads as the constraints give the ports. Supply ports
# are left out, since a load on one stops the timer.
set signal_inputs {}
set signal_outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} { lappend signal_inputs $port } else { lappend signal_outputs $port }
}
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $signal_inputs
set_load 5 $signal_outputs

# ACTIVITY
# Densities are given per second and set per ns, the command unit below.
set_cmd_units -time ns
proc plain {name} { string map {\\ {}} $name }
set channel [open $::env(BREAKDOWN_ACTIVITY)]
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
        set activity([subst -nocommands -novariables $key]) [list $density $duty]
    }
}
close $channel
if {![array size activity]} {
    puts stderr "breakdown: no activity read from $::env(BREAKDOWN_ACTIVITY)"
    exit 2
}
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {power ground}} continue
    set key [string map {/ .} [plain [get_full_name $pin]]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
        set check_pin $pin
        set check_density $density
    } else {
        incr missing
    }
}
foreach port [concat $signal_inputs $signal_outputs] {
    set key [get_full_name $port]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
set reported [lindex [get_property $check_pin activity] 0]
if {abs($reported - $check_density) > 1e-3 * max(1.0, $check_density)} {
    puts stderr "breakdown: activity read back as $reported per s for $check_density"
    exit 2
}
puts "activity on $annotated pins, $missing pins without"

# KINDS
# Names come from the flow's steps: clkbuf (tree), sram_clock (SRAM taps),
# input and output (port buffers), hold, and the repairs' own prefixes
# (rebuffer, load_slew, remap and others).
set block [ord::get_db_block]
proc kind_of {inst} {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    if {[string match clkbuf* $name]} { return clock_tree }
    if {[string match sram_clock* $name]} { return sram_tap }
    if {[string match ICG* $master]} { return clock_gate }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return flop }
    if {[regexp {^hold\d+$} $name]} { return hold }
    if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
    if {[regexp {^([a-z_]+?)_?\d+$} $name -> prefix]} { return repair_$prefix }
    return logic
}

# REGISTER CLASSES
# Bits for the registers, SRAM pins and ports that a cell feeds or is fed by.
array set bit {
    crossbar 1 sram_in 2 fifo 4 ingress 8 arbiter 16 drain 32 reserve 64
    port_out 128 scan 256 register 512 gate 1024 sram_out 2048 port_in 4096
}
proc register_class {name} {
    switch -regexp -- $name {
        {^u_crossbar\.} { return crossbar }
        {^g_port\[\d+\]\.u_ingress\.(g_fifo|u_replay_|u_write_out)} { return fifo }
        {^g_port\[\d+\]\.u_ingress\.} { return ingress }
        {^u_arbiter\.} { return arbiter }
        {^u_drain\.res_mask} { return reserve }
        {^u_drain\.} { return drain }
        default { return register }
    }
}

set kinds {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    dict set kinds $inst $kind
}
proc is_combinational {inst} {
    expr {[dict get $::kinds $inst] ni {sram physical clock_tree sram_tap clock_gate flop}}
}
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Registers fed: from every register input, SRAM input and output port back
# through the logic to the registers and ports that start it.
array set feeds {}
set queue {}
proc feed_net {net mask} {
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} return
    set inst [driver_inst $net]
    if {$inst eq "" || ![is_combinational $inst]} return
    set old [expr {[info exists ::feeds($inst)] ? $::feeds($inst) : 0}]
    if {($old | $mask) != $old} {
        set ::feeds($inst) [expr {$old | $mask}]
        lappend ::queue $inst
    }
}
foreach inst [$block getInsts] {
    set kind [dict get $kinds $inst]
    if {$kind ni {flop sram clock_gate}} continue
    set class [register_class [plain [$inst getName]]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK clk}} continue
        if {$kind eq "sram"} {
            set mask $bit(sram_in)
        } elseif {$kind eq "clock_gate"} {
            set mask $bit(gate)
        } elseif {$pin in {SI SE}} {
            set mask $bit(scan)
        } else {
            set mask $bit($class)
        }
        feed_net [$iterm getNet] $mask
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set mask [expr {[string match scan_out* [$bterm getName]] ? $bit(scan) : $bit(port_out)}]
    feed_net [$bterm getNet] $mask
}
while {[llength $queue]} {
    set next $queue
    set queue {}
    foreach inst $next {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { feed_net [$iterm getNet] $feeds($inst) }
        }
    }
}

# Registers feeding: from every register output, SRAM output and input port
# forward through the logic.
array set fed {}
proc fed_net {net mask} {
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_combinational $inst]} continue
        set old [expr {[info exists ::fed($inst)] ? $::fed($inst) : 0}]
        if {($old | $mask) != $old} {
            set ::fed($inst) [expr {$old | $mask}]
            lappend ::queue $inst
        }
    }
}
foreach inst [$block getInsts] {
    set kind [dict get $kinds $inst]
    if {$kind ni {flop sram}} continue
    set mask [expr {$kind eq "sram" ? $bit(sram_out) : $bit([register_class [plain [$inst getName]]])}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { fed_net [$iterm getNet] $mask }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    fed_net [$bterm getNet] $bit(port_in)
}
while {[llength $queue]} {
    set next $queue
    set queue {}
    foreach inst $next {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { fed_net [$iterm getNet] $fed($inst) }
        }
    }
}

# PORT CHAINS
# Buffers and inverters in an unbroken chain from a signal port.
array set on_port {}
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists on_port($inst)] || ![is_combinational $inst] || ![is_repeater $inst]} continue
            set on_port($inst) 1
            foreach other [$inst getITerms] {
                if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
}

set dbu [$block getDbUnitsPerMicron]

# REPEATER TREES
# For each tree of buffers and inverters: the net at its root, the repeaters
# in it, the pins that it ends at and the half perimeter of its root and
# ends.
proc tree_of {inst} {
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![is_combinational $driver] || ![is_repeater $driver]} break
        set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    }
    if {![info exists ::trees($net)]} {
        set repeaters 0
        set ends 0
        set xs {}
        set ys {}
        set driver [driver_inst $net]
        if {$driver ne ""} {
            set box [$driver getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr ends }
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set nets [list $net]
        while {[llength $nets]} {
            set next [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$next getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_combinational $load] && [is_repeater $load]} {
                    incr repeaters
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    }
                } else {
                    incr ends
                    set box [$load getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
            if {$next ne $net} {
                foreach bterm [$next getBTerms] {
                    incr ends
                    set box [$bterm getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
        set ::trees($net) [list [plain [$net getName]] $repeaters $ends [format %.1f $span]]
    }
    return $::trees($net)
}

# NET GROUPS
proc net_group {inst} {
    global bit
    if {[info exists ::on_port($inst)]} { return port }
    set feeds [expr {[info exists ::feeds($inst)] ? $::feeds($inst) : 0}]
    set fed [expr {[info exists ::fed($inst)] ? $::fed($inst) : 0}]
    if {$feeds == 0} { return unloaded }
    if {($feeds & ~$bit(scan)) == 0} { return scan }
    if {($feeds & ~($bit(crossbar) | $bit(sram_in))) == 0} { return write }
    if {($feeds & ~($bit(drain) | $bit(port_out))) == 0 && ($fed & ($bit(sram_out) | $bit(drain)))} { return read }
    if {($feeds & ~$bit(fifo)) == 0} { return fifo }
    if {($feeds & ($bit(ingress) | $bit(arbiter))) && ($fed & ($bit(ingress) | $bit(arbiter) | $bit(reserve)))} { return i3 }
    return other
}

# REGIONS
# Bands above and below the SRAM row, strips at its ends, channels inside it.
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap inst [$block getInsts] { if {[dict get $kinds $inst] ne "sram"} continue; $inst getBBox }]
set row_x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set row_y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set row_y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
proc region_of {x y} {
    if {$y >= $::row_y1} { return north }
    if {$y <= $::row_y0} { return south }
    if {$x <= $::row_x0 || $x >= $::row_x1} { return strips }
    return channels
}

# POWER GROUPS
# Logic by what it selects into: crossbar (write), FIFO and replay, drain
# read select. Clock parts, flops and inserted cells by kind.
proc power_group {kind group} {
    switch -glob -- $kind {
        clock_tree - sram_tap - clock_gate - flop - hold - port_buffer - sram { return $kind }
        repair_remap - logic {
            switch -- $group {
                write { return logic_crossbar }
                fifo { return logic_fifo_select }
                read { return logic_drain_select }
                i3 { return logic_i3 }
                default { return logic_other }
            }
        }
        repair_* { return repair_buffer }
    }
    return other
}

# INSTANCES
# Pin capacitance is in fF, the unit of the cell libraries.
set table [open $out_dir/instances.tsv w]
puts $table [join {instance master kind flavour cell x_um y_um region net_group power_group area_um2 internal_mw switching_mw leakage_mw tree_net tree_repeaters tree_ends tree_span_um input_pin_mw} \t]
set scene [sta::cmd_scene]
set sums {}
foreach inst [sta::network_leaf_instances] {
    set timer_inst([plain [get_full_name $inst]]) $inst
}
foreach inst [$block getInsts] {
    set kind [dict get $kinds $inst]
    if {$kind eq "physical"} continue
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    set flavour -
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
    set flavour [dict get {SL SLVT L LVT R RVT - -} $flavour]
    set cell [regsub {_ASAP7_75t_\w+$} $master {}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set region [region_of [expr {$x * $dbu}] [expr {$y * $dbu}]]
    set group [expr {[is_combinational $inst] ? [net_group $inst] : "-"}]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    lassign [sta::instance_power $timer_inst($name) $scene] internal switching leakage

    # The switching of a repeater's input pin, which goes with the repeater.
    set tree {- - - -}
    set input_pin -
    if {([string match repair_* $kind] || $kind in {hold port_buffer}) && [is_repeater $inst]} {
        set tree [tree_of $inst]
        set input_pin 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set key "$name.[[$iterm getMTerm] getName]"
            if {![info exists activity($key)]} continue
            set capacitance [get_property [get_lib_pins $master/[[$iterm getMTerm] getName]] capacitance]
            set input_pin [expr {$input_pin + 0.5 * $capacitance * 1e-15 * $supply * $supply * [lindex $activity($key) 0] * 1e3}]
        }
        set input_pin [format %.6g $input_pin]
    }
    puts $table [join [list $name $master $kind $flavour $cell [format %.3f $x] [format %.3f $y] $region $group \
        [power_group $kind $group] [format %.4f $area] [format %.6g [expr {$internal * 1e3}]] \
        [format %.6g [expr {$switching * 1e3}]] [format %.6g [expr {$leakage * 1e3}]] {*}$tree $input_pin] \t]

    set power_group [power_group $kind $group]
    set leakage_part [expr {$kind in {clock_tree sram_tap clock_gate} ? "clock" : ([string match repair_* $kind] || $kind in {hold port_buffer} ? "inserted" : "synthesized")}]
    foreach {table_name key} [list power $power_group kind_group "$kind $group" kind_region "$kind $region" \
            kind_cell "$kind $cell $flavour" leakage "$flavour $leakage_part"] {
        dict update sums $table_name entry {
            dict incr entry "$key count"
            foreach {field value} [list area $area internal $internal switching $switching leakage $leakage] {
                dict set entry "$key $field" [expr {([dict exists $entry "$key $field"] ? [dict get $entry "$key $field"] : 0.0) + $value}]
            }
        }
    }
}
close $table

# SUMMARY
proc total {table keys field} {
    set sum 0.0
    foreach key $keys {
        if {[dict exists $::sums $table "$key $field"]} { set sum [expr {$sum + [dict get $::sums $table "$key $field"]}] }
    }
    return $sum
}
proc power_line {out label table keys} {
    set internal [expr {1e3 * [total $table $keys internal]}]
    set switching [expr {1e3 * [total $table $keys switching]}]
    set leakage [expr {1e3 * [total $table $keys leakage]}]
    puts $out [format "%-22s %7d %9.1f %9.3f %9.3f %9.4f %9.3f" $label [expr {int([total $table $keys count])}] \
        [total $table $keys area] $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
}
set out [open $out_dir/breakdown.txt w]
puts $out "layout $::env(BREAKDOWN_DEF)"
puts $out "parasitics $::env(BREAKDOWN_SPEF), corner $corner"
puts $out "activity $::env(BREAKDOWN_ACTIVITY): $annotated pins set, $missing without"
puts $out ""
puts $out [format "%-22s %7s %9s %9s %9s %9s %9s" group cells area_um2 int_mw sw_mw leak_mw total_mw]
set groups [lsort [lsort -unique [lmap key [dict keys [dict get $sums power]] { lindex $key 0 }]]]
foreach group $groups {
    power_line $out $group power [list $group]
}
set logic [lsearch -all -inline -not -exact $groups sram]
power_line $out "logic" power $logic
power_line $out "logic and SRAMs" power $groups
puts $out ""
puts $out "as sign-off groups"
power_line $out "clock" power {clock_tree sram_tap clock_gate}
power_line $out "sequential" power {flop}
power_line $out "combinational" power [lsearch -all -inline -not -regexp $logic {^(clock_tree|sram_tap|clock_gate|flop)$}]
puts $out ""
puts $out "leakage by flavour and part"
foreach key [lsort -unique [lmap key [dict keys [dict get $sums leakage]] { lrange $key 0 1 }]] {
    power_line $out $key leakage [list $key]
}
foreach table_name {kind_group kind_region kind_cell} {
    puts $out ""
    puts $out "by [string map {_ { and }} $table_name]"
    foreach key [lsort -unique [lmap key [dict keys [dict get $sums $table_name]] { lrange $key 0 end-1 }]] {
        power_line $out $key $table_name [list $key]
    }
}
close $out
puts "wrote $out_dir/breakdown.txt and $out_dir/instances.tsv"
