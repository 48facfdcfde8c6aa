#!/usr/bin/env tclsh
source [file join [file dirname [info script]] def_read.tcl]

if {[llength $argv] != 1} {
  puts stderr "usage: grid_share.tcl LAYOUT.def"
  exit 2
}

# LIMITS
# A track is taken where a minimum-width wire on it would come closer to a
# supply wire than the wide-metal spacing (0.072 um on M5 to M7).
set rules {
  M5 X 0.20 0.024 0.072
  M6 Y 0.20 0.032 0.072
  M7 X 0.30 0.032 0.072
}

if {[catch {
  set text [def_read_file [lindex $argv 0]]
  set units [def_units $text]
  lassign [def_die $text] die_x1 die_y1 die_x2 die_y2
  set tracks [def_tracks $text]
  set shapes [def_supply_shapes $text]
} message]} {
  puts stderr "grid share: $message"
  exit 2
}
if {[llength $shapes] == 0} {
  puts stderr "grid share: no supply wires in [lindex $argv 0]"
  exit 2
}

# TRACK SHARE PER LAYER
set over 0
foreach {layer axis limit min_width spacing} $rules {
  set keep_off [expr {round(($min_width / 2 + $spacing) * $units)}]
  set positions {}
  foreach track $tracks {
    lassign $track track_axis start count step layers
    if {$track_axis ne $axis || $layer ni $layers} { continue }
    for {set index 0} {$index < $count} {incr index} {
      lappend positions [expr {$start + $index * $step}]
    }
  }
  set positions [lsort -integer -unique $positions]
  if {[llength $positions] == 0} {
    puts stderr "grid share: no $axis tracks on $layer"
    exit 2
  }
  if {$axis eq "X"} {
    set low $die_y1
    set high $die_y2
  } else {
    set low $die_x1
    set high $die_x2
  }

  # Blocked spans along each track
  array unset blocked
  foreach shape $shapes {
    lassign $shape net use shape_layer x1 y1 x2 y2
    if {$shape_layer ne $layer} { continue }
    if {$axis eq "X"} {
      set across [list $x1 $x2]
      set along [list [expr {max($y1, $low)}] [expr {min($y2, $high)}]]
    } else {
      set across [list $y1 $y2]
      set along [list [expr {max($x1, $low)}] [expr {min($x2, $high)}]]
    }
    if {[lindex $along 1] <= [lindex $along 0]} { continue }
    lassign $across from to
    foreach position $positions {
      if {$position <= $from - $keep_off} { continue }
      if {$position >= $to + $keep_off} { break }
      lappend blocked($position) $along
    }
  }

  set taken 0
  foreach position [array names blocked] {
    set end -1e18
    foreach span [lsort -real -index 0 $blocked($position)] {
      lassign $span start stop
      if {$start > $end} {
        set taken [expr {$taken + $stop - $start}]
        set end $stop
      } elseif {$stop > $end} {
        set taken [expr {$taken + $stop - $end}]
        set end $stop
      }
    }
  }
  set share [expr {double($taken) / ([llength $positions] * double($high - $low))}]
  set verdict ok
  if {$share > $limit} {
    set verdict OVER
    incr over
  }
  puts [format "%-3s %5d tracks  taken %5.1f%%  limit %2.0f%%  %s" $layer [llength $positions] [expr {100 * $share}] [expr {100 * $limit}] $verdict]
}

if {$over} {
  puts "grid share: FAIL"
  exit 1
}
puts "grid share: PASS"
