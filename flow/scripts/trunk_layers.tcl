# Trunk nets over the clock-path slew limit

source [file join [file dirname [info script]] .. .. scripts clock_network.tcl]

# List the clock drivers whose loads see more than the SDC's limit
# Each driver is listed once, with the worst slew among its loads.
proc list_slow_clock_drivers {sdc_file list_file} {
  set file [open $sdc_file]
  set sdc_text [read $file]
  close $file
  if {![regexp {set_max_transition -clock_path (\S+)} $sdc_text -> limit]} {
    error "$sdc_file sets no clock-path slew limit"
  }
  set pins [clock_network_pins]
  set over [dict create]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit && [get_property $pin direction] eq "input"} {
      set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
      if {![dict exists $over $driver] || $slew > [lindex [dict get $over $driver] 1]} {
        dict set over $driver [list [get_full_name $pin] $slew]
      }
    }
  }
  set file [open $list_file w]
  dict for {driver worst} $over {
    puts $file [join [list $driver {*}$worst] \t]
    puts [format "Trunk: %s drives %s at %.1f ps, over the %.0f ps limit" $driver {*}$worst $limit]
  }
  close $file
  puts "Trunk: [llength $pins] clock pins, [dict size $over] drivers over the limit"
}

# Add one global-route guide
proc add_guide {net layer via box} {
  set tech [ord::get_db_tech]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
}

# Lay each listed trunk net's runs on M6 and M7
# The global router has no layer range for one net and lays most trunk runs
# on M4, where the trunk's rule has the minimum width. Each listed net with
# the trunk's rule gets new guides: its pins' stacks up to M6, one M6 run
# along the driver's row across every pin, and M7 drops where a pin sits in
# another row. Nets without the trunk's rule are only reported.
proc lay_trunk_nets {list_file} {
  set block [ord::get_db_block]
  set file [open $list_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set laid 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] driver load slew
    regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name
    set driver_iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$driver_iterm getNet]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      puts [format "Trunk: %s (%s, %.1f ps) is not a trunk net and keeps its guides" [$net getName] $load $slew]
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
      error "net [$net getName] has [dict size $cells] pin cells in its guides"
    }
    set driver_box [$driver_iterm getBBox]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set row {}
    set x_min [lindex [dict keys $cells] 0 0]
    set x_max [lindex [dict keys $cells] 0 2]
    foreach cell [dict keys $cells] {
      lassign $cell x0 y0 x1 y1
      set x_min [expr {min($x_min, $x0)}]
      set x_max [expr {max($x_max, $x1)}]
      if {$y0 <= $driver_y && $driver_y <= $y1} {
        set row [list $y0 $y1]
      }
    }
    if {$row eq ""} {
      error "no pin cell of net [$net getName] holds its driver"
    }
    lassign $row row_y0 row_y1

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
    puts [format "Trunk: %s (%s, %.1f ps) laid on M6 over %.1f um" [$net getName] $load $slew [expr {($x_max - $x_min) / 1000.0}]]
    incr laid
  }
  puts "Trunk: $laid nets laid on M6 and M7"
}
