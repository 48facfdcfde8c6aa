# DEF READING
# Plain Tcl, so the checks run without the layout tools. Only the sections
# that the checks need are read. Any statement that cannot be read stops
# the caller with an error.

proc def_read_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc def_section {text name} {
  set start [string first "\n$name " $text]
  if {$start < 0} { return "" }
  set end [string first "\nEND $name" $text $start]
  if {$end < 0} { error "section $name has no END" }
  set body [string range $text $start $end]
  set first [string first ";" $body]
  return [string range $body [expr {$first + 1}] end]
}

proc def_statements {body} {
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement ne ""} { lappend statements $statement }
  }
  return $statements
}

proc def_units {text} {
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} { error "no UNITS DISTANCE MICRONS" }
  return $units
}

proc def_die {text} {
  if {![regexp {DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);} $text -> points]} { error "no DIEAREA" }
  set xs {}
  set ys {}
  foreach {x y} [regexp -all -inline -- {-?\d+} $points] {
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Tracks as a list of {axis start count step layers}
proc def_tracks {text} {
  set tracks {}
  foreach {all axis start count step layers} [regexp -all -inline -line {^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);} $text] {
    lappend tracks [list $axis $start $count $step [string trim $layers]]
  }
  return $tracks
}

# Supply wires as a list of {net use layer x1 y1 x2 y2}. A polygon is taken
# as its bounding box, which can only overstate what it covers.
proc def_supply_shapes {text} {
  set shapes {}
  foreach statement [def_statements [def_section $text SPECIALNETS]] {
    if {![regexp {^-\s+(\S+)} $statement -> net]} { error "unreadable special net: [string range $statement 0 80]" }
    if {![regexp {\+\s+USE\s+(POWER|GROUND)} $statement -> use]} { continue }
    set tokens [regexp -all -inline {\S+} $statement]
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED FIXED COVER SHIELD NEW}} {
        if {$token eq "SHIELD"} { incr index }
        set layer [lindex $tokens [incr index]]
        set width [lindex $tokens [incr index]]
        if {![string is integer -strict $width]} { error "net $net: unreadable wire on $layer" }
        set previous {}
        incr index
        while {$index < $count} {
          set token [lindex $tokens $index]
          if {$token eq "+"} {
            set option [lindex $tokens [incr index]]
            if {$option in {SHAPE STYLE MASK}} { incr index 2; continue }
            incr index -1
            break
          }
          if {$token eq "("} {
            set x [lindex $tokens [incr index]]
            set y [lindex $tokens [incr index]]
            set extension 0
            if {[lindex $tokens [incr index]] ne ")"} {
              set extension [lindex $tokens $index]
              incr index
            }
            if {$x eq "*"} { set x [lindex $previous 0] }
            if {$y eq "*"} { set y [lindex $previous 1] }
            if {$previous ne ""} {
              lassign $previous px py
              set half [expr {$width / 2.0}]
              if {$px == $x} {
                lappend shapes [list $net $use $layer [expr {$x - $half}] [expr {min($py, $y) - $extension}] [expr {$x + $half}] [expr {max($py, $y) + $extension}]]
              } elseif {$py == $y} {
                lappend shapes [list $net $use $layer [expr {min($px, $x) - $extension}] [expr {$y - $half}] [expr {max($px, $x) + $extension}] [expr {$y + $half}]]
              } else {
                error "net $net: diagonal wire on $layer"
              }
            }
            set previous [list $x $y]
            incr index
            continue
          }
          if {$token in {ROUTED FIXED COVER SHIELD NEW}} { incr index -1; break }
          # Vias sit on the last point and lie inside the straps they join.
          if {$token eq "DO"} { incr index 6; continue }
          incr index
        }
        continue
      }
      if {$token eq "RECT" || $token eq "POLYGON"} {
        set layer [lindex $tokens [incr index]]
        if {$layer eq "+"} {
          incr index 2
          set layer [lindex $tokens [incr index]]
        }
        set numbers {}
        while {[incr index] < $count} {
          set item [lindex $tokens $index]
          if {$item in {( )}} { continue }
          if {![string is integer -strict $item]} { incr index -1; break }
          lappend numbers $item
        }
        set xs {}
        set ys {}
        foreach {x y} $numbers {
          lappend xs $x
          lappend ys $y
        }
        if {[llength $xs] < 2} { error "net $net: unreadable $token on $layer" }
        lappend shapes [list $net $use $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      }
    }
  }
  return $shapes
}

# Components as a list of {name master status x y orient}
proc def_components {text} {
  set components {}
  foreach statement [def_statements [def_section $text COMPONENTS]] {
    if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} { error "unreadable component: [string range $statement 0 80]" }
    set status UNPLACED
    set x ""
    set y ""
    set orient ""
    regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orient
    lappend components [list $name $master $status $x $y $orient]
  }
  return $components
}
