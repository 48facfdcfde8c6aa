# ABSTRACT
# The block's LEF is read over the seven-layer technology alone, so a pin or
# obstruction on a layer above M7 does not read.
set views $env(VIEWS_DIR)
set work $env(VIEWS_WORK)
read_lef $env(VIEWS_TECH_LEF)
read_lef $views/rcu.lef

set master [[ord::get_db] findMaster rcu]
if {$master eq "NULL"} { error "rcu.lef has no macro rcu" }
puts [format "VIEWS LEF size %.3f %.3f class %s" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [$master getType]]

set lef_pins {}
foreach term [$master getMTerms] {
    set layers {}
    set ports 0
    foreach port [$term getMPins] {
        incr ports
        foreach box [$port getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[$term getSigType] in {POWER GROUND}} {
        puts "VIEWS LEF supply [$term getName] [$term getSigType] ports $ports layers [join $layers ,]"
    } else {
        lappend lef_pins [$term getName]
        dict incr signal_layers [join $layers ,]
    }
}
dict for {layers count} $signal_layers {
    puts "VIEWS LEF signal layers $layers pins $count"
}
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [[$box getTechLayer] getName]
}
puts "VIEWS LEF obstructions [join [lsort -unique $obstructions] ,]"

# TIMING MODELS
# A shell instantiates the block by its model, with every port on a port of
# the shell, and is timed against the block's clocks at each corner. The
# clocks are propagated, since only then does the model's clock tree delay
# enter the launch of its output arcs.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/rcu_$corner.lib
}
set buses {}
set directions {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
    if {$index ne ""} { dict lappend buses $name $index }
}
set shell [open $work/rcu_shell.v w]
puts $shell "module rcu_shell ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    if {[dict exists $buses $name]} {
        set indices [lsort -integer [dict get $buses $name]]
        puts $shell "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
        puts $shell "  $direction $name;"
    }
}
puts $shell "  rcu u_rcu ("
puts $shell [join [lmap name [dict keys $directions] { format "    .%s(%s)" $name $name }] ",\n"]
puts $shell "  );"
puts $shell "endmodule"
close $shell
read_verilog $work/rcu_shell.v
link_design rcu_shell

set lib_pins [lmap pin [get_lib_pins rcu_SS/rcu/*] { get_name $pin }]
set missing [lmap name $lef_pins { if {$name in $lib_pins} continue; set name }]
puts "VIEWS MODEL pins [llength $lib_pins] lef_pins [llength $lef_pins] missing [llength $missing]"

create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_propagated_clock [all_clocks]
set pclk_ports {}
set clk_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    if {[string match apb_* $name] || $name in {scan_in[16] scan_out[16]}} {
        lappend pclk_ports $name
    } else {
        lappend clk_ports $name
    }
}
foreach {clock names} [list clk $clk_ports pclk $pclk_ports] {
    set_input_delay 0 -clock $clock [get_ports -filter "direction == input" $names]
    set_output_delay 0 -clock $clock [get_ports -filter "direction == output" $names]
}
foreach corner $corners {
    set arcs [llength [[get_lib_cells rcu_$corner/rcu] timing_arc_sets]]
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "VIEWS MODEL %s arcs %d setup %.1f hold %.1f" $corner $arcs [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
}
