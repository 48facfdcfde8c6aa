# SESSION
# Only the hand-off views and the kit's Liberty of one corner are read, so a
# missing reference in the netlist, the parasitics or the constraints shows
# as a warning between the two markers below.
set views $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
set mode $env(VIEWS_MODE)
source $env(FLOW_SETTINGS)

foreach lib [corner_libs $corner $flavours] {
    read_liberty $lib
}
read_liberty $macro_lib

puts "VIEWS READ BEGIN"
read_verilog $views/rcu.v
link_design rcu
read_spef $views/rcu_$corner.spef
read_sdc $views/rcu_$mode.sdc
puts "VIEWS READ END"

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "VIEWS SLACK %s %s setup %.1f hold %.1f" $mode $corner [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
