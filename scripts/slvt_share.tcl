#!/usr/bin/env tclsh
source [file join [file dirname [info script]] def_read.tcl]

if {[llength $argv] != 1} {
  puts stderr "usage: slvt_share.tcl LAYOUT.def|NETLIST.v"
  exit 2
}
set path [lindex $argv 0]

# LIMIT
set limit 0.32

# Physical cells (taps, fill, decap) are not counted, since they carry no logic.
set physical {^(TAPCELL|FILLER|DECAP)}

# CELLS BY FLAVOUR
if {[catch {
  set text [def_read_file $path]
  if {[string match *.def $path]} {
    set masters {}
    foreach component [def_components $text] {
      lassign $component name master status
      if {$status eq "UNPLACED"} { error "component $name is not placed" }
      lappend masters $master
    }
  } else {
    set text [regsub -all {/\*.*?\*/} $text ""]
    set text [regsub -all -line {//.*$} $text ""]
    set masters [lmap {all master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] { set master }]
  }
} message]} {
  puts stderr "slvt share: $message"
  exit 2
}

array set count {SL 0 L 0 R 0}
set other 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr other
    continue
  }
  if {[regexp $physical $master]} { continue }
  incr count($flavour)
}
set cells [expr {$count(SL) + $count(L) + $count(R)}]
if {$cells == 0} {
  puts stderr "slvt share: no standard cells in $path"
  exit 2
}

set share [expr {double($count(SL)) / $cells}]
puts [format "cells %d: SLVT %d, LVT %d, RVT %d, other masters %d" $cells $count(SL) $count(L) $count(R) $other]
puts [format "SLVT share %.1f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: PASS"
