# FEED LATTICE
# The chip feeds each rail at M7 points on a 50 um array, VSS half a pitch
# off VDD in x and y. The lattice of both is centred on the die, and VDD
# takes the phase that leaves the rail with fewer points the most.
set feed_pitch 50.0
set feed_block [ord::get_db_block]
set feed_die [$feed_block getDieArea]
set feed_width [ord::dbu_to_microns [$feed_die dx]]
set feed_height [ord::dbu_to_microns [$feed_die dy]]
set half_pitch [expr {$feed_pitch / 2}]
set columns [expr {int(floor($feed_width / $half_pitch)) + 1}]
set rows [expr {int(floor($feed_height / $half_pitch)) + 1}]
set lattice_x [expr {($feed_width - $half_pitch * ($columns - 1)) / 2}]
set lattice_y [expr {($feed_height - $half_pitch * ($rows - 1)) / 2}]

set best -1
foreach phase_x {0 1} {
  foreach phase_y {0 1} {
    set vdd [expr {(($columns + 1 - $phase_x) / 2) * (($rows + 1 - $phase_y) / 2)}]
    set vss [expr {(($columns + $phase_x) / 2) * (($rows + $phase_y) / 2)}]
    if {min($vdd, $vss) > $best} {
      set best [expr {min($vdd, $vss)}]
      set feed_origin [dict create \
        VDD [list [expr {$lattice_x + $phase_x * $half_pitch}] [expr {$lattice_y + $phase_y * $half_pitch}]] \
        VSS [list [expr {$lattice_x + (1 - $phase_x) * $half_pitch}] [expr {$lattice_y + (1 - $phase_y) * $half_pitch}]]]
    }
  }
}
