# Bump sources for sign-off

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_pad [expr {$pad_size / 2}]
set sources_file $::env(TOP_BUILD)/power_sources.toml

# Collect M9 straps by net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# Find strap points under each pad
set output [open $sources_file w]
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  set origin [expr {$net_name == "VDD" ? $bump_origin : $bump_origin + $vss_offset}]
  set points {}
  set bumps 0
  for {set bump_x $origin} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $origin} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      incr bumps
      set fed 0
      foreach strap $straps($net_name) {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        if {$x < $bump_x - $half_pad || $x > $bump_x + $half_pad} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set y [expr {$bump_y + $dy}]
          if {$y > $y0 && $y < $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr fed
          }
        }
      }
      if {$fed == 0} {
        puts "Error: no $net_name M9 strap under the bump at $bump_x $bump_y"
        exit 1
      }
    }
  }
  puts $output "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "$net_name: $bumps bumps, [llength $points] source points on M9"
}
close $output
puts "wrote $sources_file"
