source $::env(FLOW_SCRIPTS)/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# FEED LATTICE
source [file join [file dirname [file normalize [info script]]] .. scripts feed_lattice.tcl]
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
lassign [dict get $feed_origin VDD] feed_x feed_y

# Offset of the first strap and its net, for a VDD strap at the given place.
proc strap_phase {vdd_offset pitch} {
  set offset [expr {fmod($vdd_offset, $pitch)}]
  if {$offset >= $pitch / 2} {
    return [list [expr {$offset - $pitch / 2}] GROUND]
  }
  return [list $offset POWER]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps go in close VDD and VSS pairs at a pitch under the width of a
# channel row, so that the taps at every channel mouth reach both nets.
set m5_width 0.504
set m5_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.35 -spacing 0.072 -snap_to_grid -extend_to_boundary

# The M6 and M7 pitches are whole tracks near 50 um over an odd number, so
# that a strap of each net crosses every feed point of that net.
set m6_width 0.544
set m6_pitch 7.168
lassign [strap_phase [expr {$feed_y - $core_y - $m6_width / 2}] $m6_pitch] m6_offset m6_first
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -starts_with $m6_first -spacing [expr {$m6_pitch / 2 - $m6_width}] -snap_to_grid -extend_to_boundary

# Each M7 strap is two wires of 0.544 um, the widest in the layer's width
# table, 11 tracks apart. The second wire spreads the current that enters at
# a feed point, where most of the drop was.
set m7_width 0.544
set m7_pitch 9.984
set m7_step 0.704
lassign [strap_phase [expr {$feed_x - $core_x - $m7_width / 2}] $m7_pitch] m7_offset m7_first
foreach shift [list 0 $m7_step] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_offset + $shift}] -starts_with $m7_first -spacing [expr {$m7_pitch / 2 - $m7_width}] -snap_to_grid -extend_to_boundary
}

# STRAP CONNECTIONS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# The SRAM supply pins are M4 stripes across the macro. M5 straps over each
# macro pick them up and join the core M6 straps above. The grid halo stays
# inside the row cut, or the rails beside a macro lose their vias.
set sram_width 0.312
set sram_pitch 8.4
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -starts_with POWER -halo 0.3
add_pdn_stripe -grid sram -layer M5 -width $sram_width -pitch $sram_pitch -offset 2.0 -spacing [expr {$sram_pitch / 2 - $sram_width}] -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# FEED POINTS
set ::env(POWER_SOURCES) $reports/power_sources.toml
source [file join [file dirname [file normalize [info script]]] .. scripts power_sources.tcl]

save_stage
