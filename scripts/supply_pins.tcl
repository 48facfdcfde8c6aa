# SUPPLY PINS AT THE FEED POINTS
# The abstract gives every M7 strap of VDD and VSS as pin. The chip feeds the
# block only at the M7 points that the drop analysis takes as sources, so the
# supply pins are cut down to one square on the strap at each point. The
# straps stay covered by the M7 obstruction.
proc feed_point_ports {block net_name points} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set ports {}
  foreach point $points {
    lassign $point x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set found {}
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 && $y2 - $y1 > $x2 - $x1} {
        set found $strap
        break
      }
    }
    if {![llength $found]} {
      error "feed point [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] of $net_name lies on no M7 strap of the net"
    }
    lassign $found x1 y1 x2 y2
    set half [expr {($x2 - $x1) / 2}]
    set bottom [expr {max($y1, $y - $half)}]
    set top [expr {min($y2, $y + $half)}]
    lappend ports [format "    PORT\n      LAYER M7 ;\n        RECT %s %s %s %s ;\n    END" \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $top]]
  }
  return $ports
}

proc write_supply_pins {lef_path sources} {
  set block [ord::get_db_block]
  set file [open $lef_path]
  set text [read $file]
  close $file
  foreach net_name {VDD VSS} {
    set points {}
    set file [open $sources.$net_name.csv]
    while {[gets $file line] >= 0} {
      if {[string trim $line] eq ""} continue
      lappend points [lrange [split [string map {" " ""} $line] ,] 0 1]
    }
    close $file
    if {![llength $points]} { error "no feed points in $sources.$net_name.csv" }
    set pattern "\n  PIN $net_name\n(.*?)\n    PORT\n.*?\n  END $net_name\n"
    if {![regexp $pattern $text whole head]} { error "$lef_path has no pin $net_name" }
    set ports [feed_point_ports $block $net_name $points]
    set pin "\n  PIN $net_name\n$head\n[join $ports \n]\n  END $net_name\n"
    set text [string map [list $whole $pin] $text]
    puts "supply pins: $net_name [llength $ports] feed points on M7"
  }
  set file [open $lef_path w]
  puts -nonewline $file $text
  close $file
}
