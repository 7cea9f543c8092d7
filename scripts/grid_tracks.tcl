# Routing tracks under the power grid

set db_file $::env(GRID_DB)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "grid_tracks: [file tail $db_file], die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Collect the supply shapes of each layer
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Charge each track the length that a supply shape takes from it
# A shape takes every track whose wire would come within the layer's spacing
# of it, along the shape's length.
puts [format "%-6s %-10s %9s %8s %14s %7s" layer direction pitch_um tracks tracks_taken share]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set name [$layer getName]
  if {![dict exists $shapes $name]} continue
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  if {[llength $tracks] < 2} continue
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set span [expr {$horizontal ? [$die dx] : [$die dy]}]
  set first [lindex $tracks 0]
  set taken [dict create]
  foreach shape [dict get $shapes $name] {
    lassign $shape x0 y0 x1 y1
    if {$horizontal} {
      set low [expr {$y0 - $reach}]; set high [expr {$y1 + $reach}]; set length [expr {$x1 - $x0}]
    } else {
      set low [expr {$x0 - $reach}]; set high [expr {$x1 + $reach}]; set length [expr {$y1 - $y0}]
    }
    set start [expr {max(0, int(ceil(($low - $first) / double($pitch))))}]
    set end [expr {min([llength $tracks] - 1, int(floor(($high - $first) / double($pitch))))}]
    for {set index $start} {$index <= $end} {incr index} {
      dict incr taken $index $length
    }
  }
  set total 0.0
  dict for {index length} $taken {
    set total [expr {$total + min($length, $span) / double($span)}]
  }
  puts [format "%-6s %-10s %9.3f %8d %14.1f %6.1f%%" $name [string tolower [$layer getDirection]] \
    [expr {$pitch / double($dbu)}] [llength $tracks] $total [expr {100.0 * $total / [llength $tracks]}]]
}
