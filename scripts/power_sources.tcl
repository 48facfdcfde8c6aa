# FEED POINTS
# Each point of the lattice moves onto the nearest crossing of an M7 and an
# M6 strap of its net, because the straps sit on routing tracks.
source [file join [file dirname [file normalize [info script]]] feed_lattice.tcl]
set block [ord::get_db_block]
set margin 1.0

# STRAP CENTRES BY NET
proc strap_centres {block net_name layer_name vertical} {
  set centres {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] ne $layer_name} { continue }
      if {$vertical && [$box getDY] > [$box getDX]} {
        lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {!$vertical && [$box getDX] > [$box getDY]} {
        lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $centres] == 0} { error "net $net_name has no straps on $layer_name" }
  return [lsort -real -unique $centres]
}

proc nearest {centres value} {
  set best [lindex $centres 0]
  foreach centre $centres {
    if {abs($centre - $value) < abs($best - $value)} { set best $centre }
  }
  return $best
}

# SNAP POINTS
set sources {}
set worst_shift 0.0
foreach net_name {VDD VSS} {
  set columns [strap_centres $block $net_name M7 1]
  set rows [strap_centres $block $net_name M6 0]
  lassign [dict get $feed_origin $net_name] start_x start_y
  set points {}
  for {set y $start_y} {$y <= $feed_height - $margin} {set y [expr {$y + $feed_pitch}]} {
    for {set x $start_x} {$x <= $feed_width - $margin} {set x [expr {$x + $feed_pitch}]} {
      set column [nearest $columns $x]
      set row [nearest $rows $y]
      set shift [expr {hypot($column - $x, $row - $y)}]
      if {$shift > $worst_shift} { set worst_shift $shift }
      lappend points [list $column $row]
    }
  }
  dict set sources $net_name $points
}

# WRITE TOML AND SOURCE FILES
set toml_path $::env(POWER_SOURCES)
set out [open $toml_path w]
foreach net_name {VDD VSS} {
  set items [lmap point [dict get $sources $net_name] {
    format {["M7", %.3f, %.3f]} {*}$point
  }]
  puts $out "sources.$net_name = \[[join $items {, }]\]"
}
close $out
foreach net_name {VDD VSS} volts {0.70 0.0} {
  set out [open [file rootname $toml_path].$net_name.csv w]
  foreach point [dict get $sources $net_name] {
    puts $out [format "%.3f, %.3f, 1.0, %.2f" {*}$point $volts]
  }
  close $out
}
puts [format "feed points: VDD %d, VSS %d, largest shift onto a strap crossing %.3f um" \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $worst_shift]
