set corners {TT}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl

set ::env(IR_REPORT_DIR) $reports
source $::env(FLOW_SCRIPTS)/ir_estimate.tcl

# WORST INSTANCE PER RAIL
# The voltage files hold every instance pin on the rail, so the worst pin
# gives both the drop and the instance that sees it.
set supply 0.70
set limit_pct 3.0
set out [open $::env(IR_REPORT) w]
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
  puts $out "power: per instance from $::env(IR_POWER), $sram_mw mW added to each SRAM"
} else {
  puts $out "power: $::env(IR_LOGIC_MW) mW of logic spread by cell area, $sram_mw mW for each SRAM"
}
puts $out "feed points: [file rootname $::env(POWER_SOURCES)].VDD.csv and .VSS.csv, M7"
puts $out [format "%-4s %9s %7s %6s  %-40s %s" rail drop_mV drop_% limit instance cell]
set over 0
foreach net_name {VDD VSS} {
  set file [open $reports/$net_name.voltage.csv]
  gets $file
  set worst -1.0
  set pins 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set worst_inst $inst
    }
  }
  close $file
  if {$pins == 0} { error "no instance pins in $net_name.voltage.csv" }
  set master [[[ord::get_db_block] findInst $worst_inst] getMaster]
  set pct [expr {100.0 * $worst / $supply}]
  set verdict ok
  if {$pct > $limit_pct} {
    set verdict OVER
    incr over
  }
  puts $out [format "%-4s %9.1f %7.2f %5.1f%%  %-40s %s %s" $net_name [expr {1e3 * $worst}] $pct $limit_pct \
    $worst_inst [$master getName] $verdict]
}
close $out
if {$over} {
  error "static drop over $limit_pct% on $over rail(s)"
}
