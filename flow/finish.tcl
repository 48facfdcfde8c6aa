set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set block [ord::get_db_block]
set stem [file rootname $::env(FLOW_OUT)]

# FILL
# The fill went in ahead of the router. Gaps that later repairs left are
# filled here, so that every row is full.
set before [llength [$block getInsts]]
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt
set out [open $reports/final_fill.rpt w]
puts $out "fill cells added at the end: [expr {[llength [$block getInsts]] - $before}]"
close $out

# FINAL DATABASE
# The database and the DEF are written before any extraction, which would
# drop the router's patches. The netlist leaves out the taps and the fill.
save_stage
write_verilog -remove_cells [concat $tap_master $fill_masters] $stem.v

# GDS
set cell_gds [lmap flavour $flavours {
    format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [dict get {LVT L SLVT SL RVT R} $flavour]
}]
exec klayout -zz -rd def_file=$stem.def -rd gds_file=$stem.gds -rd lyt_file=$tech_lyt \
    -rd cell_gds=[join $cell_gds " "] -rd blank_cells=fakeram_256x128 \
    -r $::env(FLOW_SCRIPTS)/stream_gds.py >@ stdout 2>@ stderr

# REPORTS
set wires extracted
price_wires
report_stage final
