# Trunk layers

# Add one global-route guide
proc add_guide {net layer via box} {
  set tech [ord::get_db_tech]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
}

# Lay each trunk and tap net's runs on M6 and M7
# The global router has no layer range for one net and lays most trunk runs
# on M4, where the trunk's rule has the minimum width, so the taps came 20 to
# 45 ps late. Each net with the trunk's rule gets new guides: its pins'
# stacks up to M6, one M6 run along the driver's row across every pin, and
# M7 drops where a pin sits in another row.
proc lay_trunk_nets {} {
  set block [ord::get_db_block]
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set laid 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }

    # Leave the group roots to the router
    # Laid on M6 at the trunk's width, the clock gate groups' roots crowded
    # where they leave the head tap and the first detailed route ended at 71
    # violations, 69 of them among those roots. With trunk and tap nets alone
    # on M6 and M7 it ended at none.
    if {[string match clock_root_* [$net getName]]} {
      continue
    }
    set driver_iterm ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_iterm $iterm
      }
    }
    if {$driver_iterm eq ""} {
      puts "Trunk: [$net getName] is driven from a port and keeps its guides"
      continue
    }

    # Find each pin's guide cell
    # The router's first-layer guides over the pins give the cell grid.
    set cells [dict create]
    foreach guide [$net getGuides] {
      if {[$guide isConnectedToTerm]} {
        set box [$guide getBox]
        dict set cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    if {[dict size $cells] < 2} {
      puts "Trunk: [$net getName] lies in one routing cell and keeps its guides"
      continue
    }
    # Take the driver's row from the pin cell nearest to it
    # A driver pin can lie just outside its own guide cell, as it did on
    # clock_root_gate_22.
    set driver_box [$driver_iterm getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set nearest ""
    set x_min [lindex [dict keys $cells] 0 0]
    set x_max [lindex [dict keys $cells] 0 2]
    foreach cell [dict keys $cells] {
      lassign $cell x0 y0 x1 y1
      set x_min [expr {min($x_min, $x0)}]
      set x_max [expr {max($x_max, $x1)}]
      set distance [expr {max(0, $x0 - $driver_x, $driver_x - $x1) + max(0, $y0 - $driver_y, $driver_y - $y1)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set row_y0 $y0
        set row_y1 $y1
      }
    }

    # Write the new guides
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach cell [dict keys $cells] {
      lassign $cell x0 y0 x1 y1
      set box [odb::new_Rect $x0 $y0 $x1 $y1]
      foreach layer [lrange $layers 0 4] next [lrange $layers 1 5] {
        set guide [add_guide $net $layer $next $box]
        if {$layer eq "M1"} {
          $guide setIsConnectedToTerm 1
        }
      }
      add_guide $net M6 M6 $box
      if {$y0 != $row_y0} {
        add_guide $net M6 M7 $box
        add_guide $net M7 M7 [odb::new_Rect $x0 [expr {min($y0, $row_y0)}] $x1 [expr {max($y1, $row_y1)}]]
        add_guide $net M6 M7 [odb::new_Rect $x0 $row_y0 $x1 $row_y1]
      }
    }
    add_guide $net M6 M6 [odb::new_Rect $x_min $row_y0 $x_max $row_y1]
    puts [format "Trunk: %s laid on M6 over %.1f um" [$net getName] [expr {($x_max - $x_min) / 1000.0}]]
    incr laid
  }
  puts "Trunk: $laid nets laid on M6 and M7"
}
