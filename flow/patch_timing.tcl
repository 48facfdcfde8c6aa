set corners {SS FF}
set clock_tree_built 1
source $::env(FLOW_SETTINGS)
source $::env(PATCH_EDITS)
set stem [file rootname $::env(FLOW_OUT)]

proc extract_as_signoff {def spef} {
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $::env(FLOW_SCRIPTS)/extract_spef.tcl \
        > [file rootname $spef].log 2>@ stderr
    set ::spef_file $spef
}

extract_as_signoff [file rootname $::env(FLOW_IN)].def $stem.start.spef
set wires spef
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
report_stage patch_timing_start

set block [ord::get_db_block]
proc escaped {name} { string map {[ \\[ ] \\]} $name }

# START CELLS
# Repairs may size and buffer the new cells only. A start cell whose load
# costs timing gets a new buffer on its net, never a new size.
set new_names [lmap name $eco_new_registers { escaped $name }]
set fill [lmap master $fill_masters { [ord::get_db] findMaster $master }]
set start_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $patch_prefix* $name] || $name in $new_names || [$inst getMaster] in $fill} continue
    $inst setDoNotTouch 1
    dict set start_names $name [$inst getPlacementStatus]
}

# REPAIR ON THE KIT'S EXTRACTION
# The margins are those of the release's closing stage.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $closing_setup_margin
unset_dont_use $hold_cells
repair_hold_misses $closing_hold_margin
set_dont_use $hold_cells

foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_names [$inst getName]]
        $inst setDoNotTouch 0
    }
}
global_route -end_incremental

# NAMES
# Cells that the repairs added take the change's prefix too.
set index 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] || [string match $patch_prefix* $name] || $name in $new_names} continue
    $inst rename ${patch_prefix}repair$index
    incr index
}
set out [open $reports/patch_timing_cells.rpt w]
puts $out "repair cells $index"
close $out

filler_placement $fill_masters
global_connect
route_details $reports/patch_timing_drc.rpt $route_min_layer $route_max_layer $route_time_limit
save_stage

# CHECKS
check_placement -verbose -report_file_name $reports/patch_timing_placement.rpt
check_antennas -report_file $reports/patch_timing_antennas.rpt
set faults [count_wiring_faults]
write_verilog -remove_cells [concat $tap_master $fill_masters] $stem.v

# REPORTS
extract_as_signoff $stem.def $stem.spef
price_wires
report_stage patch_timing
set out [open $reports/patch_timing_wiring.rpt w]
puts $out "wiring faults $faults"
close $out
