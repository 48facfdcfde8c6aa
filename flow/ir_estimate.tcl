# POWER PER INSTANCE
# Without IR_POWER the logic power is spread over the standard cells by area,
# for a grid checked before any activity exists. With IR_POWER, a table of
# instance power (tab separated, a header line, the instance first and the
# total in watts last), every instance takes its own figure.
set sram_mw $::env(IR_SRAM_MW)
set block [ord::get_db_block]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
  set table [open $::env(IR_POWER)]
  gets $table
  set listed [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set listed [lindex $fields 0] [lindex $fields end]
  }
  close $table

  # The macros keep their own Liberty power, and the fixed SRAM figure comes
  # on top of it, as the sign-off drop check counts it.
  set logic_w 0.0
  set missing 0
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $listed $name]} {
      incr missing
      continue
    }
    set watts [dict get $listed $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set logic_w [expr {$logic_w + $watts}]
  }
  set sram_w 0.0
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $listed $name]} { error "no power listed for macro $name" }
    set watts [expr {[dict get $listed $name] + $sram_mw * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set sram_w [expr {$sram_w + $watts}]
  }
  puts [format "power: %d cells %.1f mW (%d not listed), %d SRAMs %.1f mW, from %s" \
    [llength $cells] [expr {$logic_w * 1e3}] $missing [llength $macros] [expr {$sram_w * 1e3}] $::env(IR_POWER)]
} else {
  set logic_mw $::env(IR_LOGIC_MW)
  set cell_area 0.0
  set areas {}
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend areas $area
    set cell_area [expr {$cell_area + $area}]
  }
  foreach inst $cells area $areas {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_mw * 1e-3 * $area / $cell_area}]
  }
  foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
  }
  puts [format "power: %d cells %.1f mW spread by area, %d SRAMs %.1f mW" \
    [llength $cells] $logic_mw [llength $macros] [expr {$sram_mw * [llength $macros]}]]
}

# STATIC DROP PER RAIL
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources [file rootname $::env(POWER_SOURCES)]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $sources.$net_name.csv \
    -voltage_file $::env(IR_REPORT_DIR)/$net_name.voltage.csv
}
