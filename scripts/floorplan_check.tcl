#!/usr/bin/env tclsh
source [file join [file dirname [info script]] def_read.tcl]

set usage "usage: floorplan_check.tcl -def LAYOUT.def -settings SETTINGS.tcl -chains CHAINS.txt -pins TABLE -spares RECORD -lef FILE ..."
set options [dict create -def "" -settings "" -chains "" -pins "" -spares "" -lef {}]
for {set index 0} {$index < [llength $argv]} {incr index} {
  set key [lindex $argv $index]
  set value [lindex $argv [incr index]]
  if {![dict exists $options $key] || $value eq ""} {
    puts stderr $usage
    exit 2
  }
  if {$key eq "-lef"} {
    dict lappend options -lef $value
  } else {
    dict set options $key $value
  }
}
foreach key {-def -settings -chains -pins -spares -lef} {
  if {[dict get $options $key] eq ""} {
    puts stderr $usage
    exit 2
  }
}

# TARGETS
set utilization_tolerance 0.03
set west_ports {in_* desc_*}
set east_ports {drain_* release_*}
set north_ports {clk pclk rst_n presetn apb_* test_mode scan_*}
set top_layer M7
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set physical {^(TAPCELL|FILLER|DECAP)}
set scan_flop {^SDF}

set misses 0
proc miss {message} {
  incr ::misses
  puts "MISS $message"
}

proc plain {name} { string map {\\ ""} $name }

# SETTINGS
# The flow settings are read in a child interpreter that ignores commands it
# does not know, so that only their variables are taken.
proc read_settings {path} {
  set child [interp create]
  $child eval {
    proc unknown {args} {}
    array set env {}
  }
  foreach name [array names ::env] { $child eval [list set env($name) $::env($name)] }
  foreach name {FLOW_HOME TECH_DIR} {
    if {![$child eval [list info exists env($name)]]} { $child eval [list set env($name) .] }
  }
  $child eval [list source $path]
  set values {}
  foreach name {utilization channel_width macro_halo mouth_depth pin_layer_side pin_layer_north route_min_layer route_max_layer
                spare_prefix spare_mix spare_tie_cells spare_clusters spare_max_distance} {
    if {![$child eval [list info exists $name]]} { error "settings have no $name" }
    dict set values $name [$child eval [list set $name]]
  }
  interp delete $child
  return $values
}

# LEF SIZES AND PIN DIRECTIONS
proc read_lefs {paths} {
  set masters {}
  foreach path $paths {
    set name ""
    set pin ""
    foreach line [split [def_read_file $path] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set name [lindex $words 1]
          dict set masters $name [list 0 0 CORE {}]
        }
        SIZE {
          if {$name ne ""} { dict set masters $name [lreplace [dict get $masters $name] 0 1 [lindex $words 1] [lindex $words 3]] }
        }
        CLASS {
          if {$name ne "" && $pin eq ""} { dict set masters $name [lreplace [dict get $masters $name] 2 2 [lindex $words 1]] }
        }
        PIN { set pin [lindex $words 1] }
        DIRECTION {
          if {$name ne "" && $pin ne ""} {
            set pins [lindex [dict get $masters $name] 3]
            dict set pins $pin [string trimright [lindex $words 1] ";"]
            dict set masters $name [lreplace [dict get $masters $name] 3 3 $pins]
          }
        }
        END {
          if {[lindex $words 1] eq $pin} { set pin "" }
          if {[lindex $words 1] eq $name} { set name "" }
        }
      }
    }
  }
  # Property definitions also start with MACRO, and they have no size.
  return [dict filter $masters script {name values} { expr {[lindex $values 0] > 0} }]
}

if {[catch {
  set settings [read_settings [dict get $options -settings]]
  set masters [read_lefs [dict get $options -lef]]
  set text [def_read_file [dict get $options -def]]
  set units [def_units $text]
  lassign [def_die $text] die_x1 die_y1 die_x2 die_y2
  set components [def_components $text]
  set chain_text [def_read_file [dict get $options -chains]]
  set pin_text [def_read_file [dict get $options -pins]]
  set spare_text [def_read_file [dict get $options -spares]]
} message]} {
  puts stderr "floorplan check: $message"
  exit 2
}
proc um {value} { expr {double($value) / $::units} }

# CELLS AND MACROS
set cells {}
set macros {}
set unplaced 0
foreach component $components {
  lassign $component name master status x y orient
  if {![dict exists $masters $master]} {
    puts stderr "floorplan check: no LEF for $master"
    exit 2
  }
  if {$status eq "UNPLACED"} {
    incr unplaced
    continue
  }
  lassign [dict get $masters $master] width height class
  if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
  set box [list [um $x] [um $y] [expr {[um $x] + $width}] [expr {[um $y] + $height}]]
  if {$class eq "BLOCK"} {
    lappend macros [list $name $orient {*}$box]
  } else {
    lappend cells [list $name $master {*}$box]
  }
}
if {$unplaced} { miss "$unplaced cells are not placed" }
if {[llength $cells] == 0} {
  puts stderr "floorplan check: no standard cells placed"
  exit 2
}

# UTILIZATION
set rows [regexp -all -inline -line {^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $text]
set core_x1 1e18
set core_y1 1e18
set core_x2 -1e18
set core_y2 -1e18
foreach {all x y columns lines step_x step_y} $rows {
  set core_x1 [expr {min($core_x1, [um $x])}]
  set core_y1 [expr {min($core_y1, [um $y])}]
  set core_x2 [expr {max($core_x2, [um $x] + $columns * [um $step_x])}]
  set core_y2 [expr {max($core_y2, [um $y] + $lines * 0.27)}]
}
if {$core_x2 < $core_x1} {
  puts stderr "floorplan check: no rows"
  exit 2
}
set cell_area 0.0
foreach cell $cells {
  lassign $cell name master x1 y1 x2 y2
  if {[regexp $physical $master] && ![string match TAPCELL* $master]} { continue }
  set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set macro_area 0.0
foreach macro $macros {
  lassign $macro name orient x1 y1 x2 y2
  set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target [dict get $settings utilization]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target}]]
if {abs($utilization - $target) > $utilization_tolerance} {
  miss [format "utilization %.1f%% is more than %.0f points from %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $target}]]
}

# MACRO ROW AND ORIENTATION
# Sorted west to east, the macros come in pairs: mirrored west macro, R0 east
# macro, the channel between them, and pairs abutting back to back.
set macros [lsort -real -index 2 $macros]
set channel [dict get $settings channel_width]
if {[llength $macros] != 16} { miss "[llength $macros] macros, not 16" }
set row_y [lindex $macros 0 3]
set channels {}
foreach {west east} $macros {
  lassign $west west_name west_orient wx1 wy1 wx2 wy2
  if {$east eq ""} { break }
  lassign $east east_name east_orient ex1 ey1 ex2 ey2
  if {$west_orient ne "FN"} { miss "west macro [plain $west_name] is $west_orient, not MY" }
  if {$east_orient ne "N"} { miss "east macro [plain $east_name] is $east_orient, not R0" }
  if {abs(($ex1 - $wx2) - $channel) > 0.05} { miss [format "channel of [plain $west_name] is %.3f um, not %.1f" [expr {$ex1 - $wx2}] $channel] }
  if {abs($wy1 - $row_y) > 0.001 || abs($ey1 - $row_y) > 0.001} { miss "pair of [plain $west_name] is not in the row" }
  lappend channels [list $wx2 $wy1 $ex1 $wy2]
}
for {set index 1} {$index + 1 < [llength $macros]} {incr index 2} {
  set gap [expr {[lindex $macros [expr {$index + 1}] 2] - [lindex $macros $index 4]}]
  if {abs($gap) > 0.001} { miss [format "pairs at [plain [lindex $macros $index 0]] do not abut (gap %.3f um)" $gap] }
}
set row_middle [expr {([lindex $macros 0 3] + [lindex $macros 0 5]) / 2}]
set die_middle [expr {([um $die_y1] + [um $die_y2]) / 2}]
if {abs($row_middle - $die_middle) > 1.0} { miss [format "macro row centre %.2f um is off the die centre %.2f um" $row_middle $die_middle] }

# KEEP-OUTS
# Taps and fill may stand anywhere. Other cells may stand in a channel mouth,
# the rows at either end of a channel that the flow keeps for the buffers at
# the SRAM pins, and never deeper in a channel or in a halo.
set halo [dict get $settings macro_halo]
set mouth [dict get $settings mouth_depth]
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 >= $bx1 - 1e-6 && $ax2 <= $bx2 + 1e-6 && $ay1 >= $by1 - 1e-6 && $ay2 <= $by2 + 1e-6}
}
set keep_outs {}
foreach macro $macros {
  lassign $macro name orient x1 y1 x2 y2
  lappend keep_outs [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
# The flow keeps every channel row that reaches into a mouth, so a mouth ends
# on the first whole row past its depth.
set row_height 0.27
set mouth [expr {$mouth + $row_height}]
set mouths {}
foreach box $channels {
  lassign $box x1 y1 x2 y2
  lappend keep_outs $box
  lappend mouths [list $x1 [expr {$y1 - $halo}] $x2 [expr {$y1 + $mouth}]]
  lappend mouths [list $x1 [expr {$y2 - $mouth}] $x2 [expr {$y2 + $halo}]]
}
set intruders 0
foreach cell $cells {
  lassign $cell name master x1 y1 x2 y2
  if {[regexp $physical $master]} { continue }
  set box [list $x1 $y1 $x2 $y2]
  set blocked 0
  foreach keep_out $keep_outs {
    if {[overlaps $box $keep_out]} { set blocked 1; break }
  }
  if {!$blocked} { continue }
  set allowed 0
  foreach area $mouths {
    if {[inside $box $area]} { set allowed 1 }
  }
  if {$allowed} { continue }
  incr intruders
  if {$intruders <= 10} { miss "[plain $name] ($master) in a macro halo or channel" }
}
if {$intruders > 10} { miss "[expr {$intruders - 10}] more cells in macro halos or channels" }

# BAND DENSITY
# Cell density of the bands above and below the SRAM row, for the record.
foreach band {north south} {
  if {$band eq "north"} {
    set band_box [list $core_x1 [expr {[lindex $macros 0 5] + $halo}] $core_x2 $core_y2]
  } else {
    set band_box [list $core_x1 $core_y1 $core_x2 [expr {$row_y - $halo}]]
  }
  lassign $band_box bx1 by1 bx2 by2
  set area 0.0
  foreach cell $cells {
    lassign $cell name master x1 y1 x2 y2
    if {[regexp $physical $master]} { continue }
    if {[inside [list $x1 $y1 $x2 $y2] $band_box]} { set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}] }
  }
  puts [format "%s band density %.1f%%" $band [expr {100 * $area / (($bx2 - $bx1) * ($by2 - $by1))}]]
}

# PIN SIDES AND LAYERS
set side_layer [dict create west [dict get $settings pin_layer_side] east [dict get $settings pin_layer_side] north [dict get $settings pin_layer_north]]
set pin_count 0
foreach statement [def_statements [def_section $text PINS]] {
  if {![regexp {^-\s+(\S+)} $statement -> pin]} { puts stderr "floorplan check: unreadable pin"; exit 2 }
  if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} { continue }
  incr pin_count
  set pin [plain $pin]
  if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> layer lx1 ly1 lx2 ly2]
      || ![regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> px py]} {
    miss "pin $pin has no placed shape"
    continue
  }
  set side ""
  if {$px - max(abs($lx1), abs($lx2)) <= $die_x1} { set side west }
  if {$px + max(abs($lx1), abs($lx2)) >= $die_x2} { set side east }
  if {$py + max(abs($ly1), abs($ly2)) >= $die_y2} { set side north }
  if {$py - max(abs($ly1), abs($ly2)) <= $die_y1} { set side south }
  set base [regsub {\[\d+\]$} $pin ""]
  set wanted ""
  foreach {edge patterns} [list west $west_ports east $east_ports north $north_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $base]} { set wanted $edge; break }
    }
    if {$wanted ne ""} break
  }
  if {$wanted eq ""} {
    miss "pin $pin has no edge in the floorplan"
  } elseif {$side ne $wanted} {
    miss "pin $pin is on the [expr {$side eq {} ? {inside} : $side}] edge, not $wanted"
  } elseif {$layer ne [dict get $side_layer $wanted]} {
    miss "pin $pin is on $layer, not [dict get $side_layer $wanted]"
  }
}
puts "pins checked: $pin_count"

# PIN TABLE
# Every signal pin must have the layer and rectangle that the table gives it.
set table {}
foreach line [split $pin_text "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 6} { puts stderr "floorplan check: unreadable pin table line '$line'"; exit 2 }
  lassign $line name layer x1 y1 x2 y2
  dict set table $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]]
}
set pin_misses 0
set matched 0
foreach statement [def_statements [def_section $text PINS]] {
  if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} continue
  regexp {^-\s+(\S+)} $statement -> pin
  set pin [plain $pin]
  if {![dict exists $table $pin]} {
    incr pin_misses
    if {$pin_misses <= 10} { miss "pin $pin is not in the pin table" }
    continue
  }
  set wanted [dict get $table $pin]
  dict unset table $pin
  if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> layer lx1 ly1 lx2 ly2]
      || ![regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> px py orient]} {
    incr pin_misses
    if {$pin_misses <= 10} { miss "pin $pin has no placed shape to compare with the pin table" }
    continue
  }
  if {$orient ne "N"} {
    incr pin_misses
    if {$pin_misses <= 10} { miss "pin $pin is placed $orient, the pin table holds N shapes" }
    continue
  }
  set found [list $layer [expr {$px + $lx1}] [expr {$py + $ly1}] [expr {$px + $lx2}] [expr {$py + $ly2}]]
  if {$found ne $wanted} {
    incr pin_misses
    if {$pin_misses <= 10} { miss "pin $pin is $found, the pin table gives $wanted" }
    continue
  }
  incr matched
}
dict for {pin wanted} $table {
  incr pin_misses
  if {$pin_misses <= 10} { miss "pin table entry $pin has no pin in the layout" }
}
if {$pin_misses > 10} { miss "[expr {$pin_misses - 10}] more pins differ from the pin table" }
puts "pins equal to the pin table: $matched"

# ROUTING LAYERS
set top_index [lsearch $layer_order $top_layer]
foreach key {route_min_layer route_max_layer} {
  set index [lsearch $layer_order [dict get $settings $key]]
  if {$index < 0 || $index > $top_index} { miss "$key is [dict get $settings $key], outside M1 to $top_layer" }
}
foreach layer [lrange $layer_order [expr {$top_index + 1}] end] {
  if {[regexp "(?:LAYER|ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\\s+$layer\\s" $text]} { miss "geometry on $layer" }
}
foreach via {V7 V8 V9} {
  if {[regexp "LAYERS\\s+\\S+\\s+$via\\s" $text]} { miss "vias on $via" }
}

# SCAN CHAINS
# Each scan flop must be in exactly one chain, and each chain must be on one
# clock, traced from the flop's clock pin back to a port.
set connections {}
set drivers {}
foreach statement [def_statements [def_section $text NETS]] {
  if {![regexp {^-\s+(\S+)} $statement -> net]} { puts stderr "floorplan check: unreadable net"; exit 2 }
  # Connections come before the first option, routes after it.
  set head [lindex [split [regsub {\s\+\s} $statement "\x01"] "\x01"] 0]
  foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
    set inst [plain $inst]
    dict set connections $inst,$pin $net
    if {$inst eq "PIN"} {
      dict set drivers $net [list PIN $pin]
    }
  }
}
set master_of {}
foreach component $components {
  dict set master_of [plain [lindex $component 0]] [lindex $component 1]
}
dict for {key net} $connections {
  lassign [split $key ,] inst pin
  if {$inst eq "PIN"} continue
  set pins [lindex [dict get $masters [dict get $master_of $inst]] 3]
  if {[dict exists $pins $pin] && [dict get $pins $pin] eq "OUTPUT"} {
    dict set drivers $net [list $inst $pin]
  }
}
proc clock_of {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set pins [lindex [dict get $::masters [dict get $::master_of $inst]] 3]
    set inputs [lmap {pin direction} $pins { expr {$direction eq "INPUT" ? $pin : [continue]} }]
    if {"CLK" in $inputs} {
      set pin CLK
    } elseif {[llength $inputs] == 1} {
      set pin [lindex $inputs 0]
    } else {
      return ""
    }
    if {![dict exists $::connections $inst,$pin]} { return "" }
    set net [dict get $::connections $inst,$pin]
    if {![dict exists $::drivers $net]} { return "" }
    lassign [dict get $::drivers $net] inst pin
    if {$inst eq "PIN"} { return $pin }
  }
  return ""
}

set flops {}
foreach component $components {
  if {[regexp $scan_flop [lindex $component 1]]} { dict set flops [plain [lindex $component 0]] 0 }
}
set chain ""
set chain_count 0
set chain_clock {}
foreach line [split $chain_text "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^chain\s+(\S+)\s+(\S+)$} $line -> chain clock]} {
    incr chain_count
    dict set chain_clock $chain $clock
    continue
  }
  if {$chain eq ""} {
    puts stderr "floorplan check: chain file starts with '$line', not a chain line"
    exit 2
  }
  set flop [plain $line]
  if {![dict exists $flops $flop]} {
    miss "chain $chain lists $flop, which is no scan flop"
    continue
  }
  dict incr flops $flop
  set clock [clock_of $flop]
  if {$clock ne [dict get $chain_clock $chain]} {
    miss "chain $chain ([dict get $chain_clock $chain]) holds $flop, clocked by [expr {$clock eq {} ? {no port} : $clock}]"
  }
}
set unchained 0
dict for {flop count} $flops {
  if {$count == 1} continue
  incr unchained
  if {$unchained <= 10} { miss "scan flop $flop is in $count chains" }
}
if {$unchained > 10} { miss "[expr {$unchained - 10}] more scan flops not in exactly one chain" }
puts "scan flops [dict size $flops] in $chain_count chains"

# SPARE CELLS
# The spares must stand as the spare stage placed and recorded them, with the
# plan's count and mix, their inputs on their own cluster's tie cell and their
# outputs open. Flops may change their clock, scan-in and scan-enable nets,
# and their output joins a chain.
set prefix [dict get $settings spare_prefix]
set tie_high [lindex [dict get $settings spare_tie_cells] 0]
set tie_low [lindex [dict get $settings spare_tie_cells] 1]
set mix {}
foreach {master count} [dict get $settings spare_mix] { dict set mix $master $count }
dict set mix $tie_high 1
dict set mix $tie_low 1
set orient_names {R0 N MX FS MY FN R180 S R90 W R270 E MXR90 FW MYR90 FE}
set placed_at {}
foreach component $components {
  lassign $component name master status x y orient
  dict set placed_at [plain $name] [list $master $x $y $orient]
}
set recorded {}
set clusters {}
set cluster ""
foreach line [split $spare_text "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^cluster\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> cluster region cx cy]} {
    dict set clusters $cluster {}
    continue
  }
  if {$cluster eq "" || ![regexp {^\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*(\S*)$} $line -> name master x y orient tied]} {
    puts stderr "floorplan check: unreadable spare record line '$line'"
    exit 2
  }
  dict set recorded $name [list $cluster $master [expr {round($x * $units)}] [expr {round($y * $units)}] \
      [dict get $orient_names $orient] [split $tied ,]]
  dict set clusters $cluster [concat [dict get $clusters $cluster] [list $name]]
}
if {[dict size $clusters] != [dict get $settings spare_clusters]} {
  miss "[dict size $clusters] spare clusters recorded, the plan has [dict get $settings spare_clusters]"
}
set spare_misses 0
proc spare_miss {message} {
  incr ::spare_misses
  if {$::spare_misses <= 10} { miss $message }
}
dict for {cluster names} $clusters {
  set counts {}
  set low_net ""
  foreach name $names {
    set master [lindex [dict get $recorded $name] 1]
    dict incr counts $master
    if {$master eq $tie_low} {
      foreach {key net} [dict filter $connections key "$name,*"] { set low_net $net }
    }
  }
  if {$counts ne [dict filter $mix script {master count} { expr {[dict exists $counts $master]} }] || [dict size $counts] != [dict size $mix]} {
    dict for {master count} $mix {
      set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$found != $count} { spare_miss "cluster $cluster holds $found $master, the plan $count" }
    }
  }
  if {$low_net eq ""} { spare_miss "cluster $cluster has no tie-low net" }
  foreach name $names {
    lassign [dict get $recorded $name] cluster master x y orient tied
    if {![dict exists $placed_at $name]} {
      spare_miss "spare $name is missing"
      continue
    }
    lassign [dict get $placed_at $name] found_master found_x found_y found_orient
    if {$found_master ne $master} { spare_miss "spare $name is $found_master, recorded $master" }
    if {$found_x != $x || $found_y != $y || $found_orient ne $orient} {
      spare_miss "spare $name is at ($found_x $found_y) $found_orient, recorded at ($x $y) $orient"
    }
    set flop [expr {[lsearch -exact [dict keys [lindex [dict get $masters $master] 3]] CLK] >= 0}]
    dict for {pin direction} [lindex [dict get $masters $master] 3] {
      if {$direction eq "OUTPUT"} {
        set net [expr {[dict exists $connections $name,$pin] ? [dict get $connections $name,$pin] : ""}]
        if {$master eq $tie_low} {
          if {$net eq ""} { spare_miss "tie cell $name drives no net" }
        } elseif {$net ne "" && !$flop} {
          spare_miss "spare $name drives $net, its output should be open"
        }
        continue
      }
      if {$flop && $pin in {CLK SI SE}} continue
      set net [expr {[dict exists $connections $name,$pin] ? [dict get $connections $name,$pin] : ""}]
      if {$pin in $tied} {
        if {$net eq "" || $net ne $low_net} { spare_miss "spare $name pin $pin is on '$net', not its cluster's tie-low net" }
      } elseif {$net ne ""} {
        spare_miss "spare $name pin $pin is on $net, recorded open"
      }
    }
  }
}
foreach component $components {
  set name [plain [lindex $component 0]]
  if {[string match "$prefix*" $name] && ![dict exists $recorded $name]} { spare_miss "spare $name is not in the record" }
}
if {$spare_misses > 10} { miss "[expr {$spare_misses - 10}] more spare misses" }
puts "spare cells [dict size $recorded] in [dict size $clusters] clusters"

# The distance from every row position to the nearest spare flop, on a 1 um
# grid along each row, by a forward and a backward sweep of the row.
set spare_flops {}
dict for {name entry} $recorded {
  lassign $entry cluster master x y
  if {[lsearch -exact [dict keys [lindex [dict get $masters $master] 3]] CLK] < 0} continue
  lassign [dict get $masters $master] width height
  lappend spare_flops [list [expr {[um $x] + $width / 2}] [expr {[um $y] + $height / 2}]]
}
set farthest 0.0
set farthest_at {}
if {[llength $spare_flops]} {
  foreach {all x y columns lines step_x step_y} $rows {
    set x1 [um $x]
    set count [expr {int(ceil($columns * [um $step_x])) + 1}]
    set centre [expr {[um $y] + $row_height / 2}]
    set near [lrepeat $count 1e9]
    foreach flop $spare_flops {
      lassign $flop fx fy
      set index [expr {min($count - 1, max(0, int(round($fx - $x1))))}]
      set along [expr {abs($fx - ($x1 + $index))}]
      set value [expr {abs($fy - $centre) + $along}]
      if {$value < [lindex $near $index]} { lset near $index $value }
    }
    for {set index 1} {$index < $count} {incr index} {
      set value [expr {[lindex $near [expr {$index - 1}]] + 1.0}]
      if {$value < [lindex $near $index]} { lset near $index $value }
    }
    for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
      set value [expr {[lindex $near [expr {$index + 1}]] + 1.0}]
      if {$value < [lindex $near $index]} { lset near $index $value }
    }
    set index 0
    foreach value $near {
      if {$value > $farthest} {
        set farthest $value
        set farthest_at [list [expr {$x1 + $index}] $centre]
      }
      incr index
    }
  }
}
puts [format "farthest row position from a spare flop %.1f um at (%.1f, %.1f), limit %.1f um" \
    $farthest {*}[expr {[llength $farthest_at] ? $farthest_at : {0 0}}] [dict get $settings spare_max_distance]]
if {[llength $spare_flops] == 0} {
  miss "no spare flops"
} elseif {$farthest > [dict get $settings spare_max_distance]} {
  miss [format "a row position lies %.1f um from the nearest spare flop, over %.1f um" $farthest [dict get $settings spare_max_distance]]
}

if {$misses} {
  puts "floorplan check: FAIL ($misses misses)"
  exit 1
}
puts "floorplan check: PASS"
