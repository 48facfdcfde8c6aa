# POWER PER INSTANCE
# Static estimate before any activity exists: the logic power is spread over
# the standard cells by area, and every SRAM draws its fixed figure.
set logic_mw $::env(IR_LOGIC_MW)
set sram_mw $::env(IR_SRAM_MW)
set block [ord::get_db_block]
set cell_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend cells [list $inst $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach item $cells {
  lassign $item inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_mw * 1e-3 * $area / $cell_area}]
}
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
}
puts [format "power: %d cells %.1f mW, %d SRAMs %.1f mW" [llength $cells] $logic_mw [llength $macros] [expr {$sram_mw * [llength $macros]}]]

# STATIC DROP PER RAIL
set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources [file rootname $::env(POWER_SOURCES)]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $sources.$net_name.csv \
    -voltage_file $::env(IR_REPORT_DIR)/$net_name.voltage.csv
}
