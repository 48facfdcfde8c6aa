source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so no port
# meets logic directly. test_mode is constant in both modes and needs none.
buffer_ports -inputs -outputs

# PORT DELAY CELLS
# The ports on the budgets take 0 as their minimum delay from the mean clock
# arrival, so each path between pin and register must cover 22 to 53 ps of
# hold at FF by itself. A delay cell in the place of the port buffer covers
# most of it, where a plain buffer left one or two hold buffers to add on
# every such path.
proc delay_port_buffers {patterns inputs cell} {
    set block [ord::get_db_block]
    set count 0
    foreach port [get_ports $patterns] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {$inputs ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                replace_cell [$inst getName] $cell
                incr count
            }
        }
    }
    return $count
}
set delayed [delay_port_buffers $input_delay_ports 1 $port_delay_cell]
incr delayed [delay_port_buffers $output_delay_ports 0 $port_delay_cell]
puts "port buffers made delay cells: $delayed"

# REPAIR
# repair_design also builds the buffer tree of scan_en, whose net reaches
# every scan flop and clock gate.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $reports/detail_place_placement.rpt

# REPORTS
estimate_parasitics -placement
report_stage detail_place

save_stage
