# Layout targets on the final databases

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set lane_odb [setting LANE_ODB build/cull_lane/6_final.odb]
set top_odb [setting TOP_ODB build/tbr/6_final.odb]
set utilization_limit [setting UTILIZATION_LIMIT 60]
set utilization_tolerance [setting UTILIZATION_TOLERANCE 1]
set channel_limit [setting CHANNEL_LIMIT 12]
set slvt_limit [setting SLVT_LIMIT 25]
set report_root [setting REPORT_ROOT build]
set lane_count 8
set failures 0

# Open one report per level
foreach level {cull_lane tbr flat} {
  file mkdir $report_root/$level/reports
  set reports($level) [open $report_root/$level/reports/layout_targets.rpt w]
}

# Print a line to the log and a level's report
proc note {level text} {
  puts $text
  puts $::reports($level) $text
  flush $::reports($level)
}

# Judge one figure
proc figure {level name value limit {sense max}} {
  if {![string is double -strict $value] || ![string is double -strict $limit]} {
    set verdict FAIL
  } elseif {$sense eq "max"} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  } elseif {$sense eq "near"} {
    set verdict [expr {abs($value - $limit) <= $::utilization_tolerance ? "PASS" : "FAIL"}]
  } else {
    set verdict [expr {$value == $limit ? "PASS" : "FAIL"}]
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.2f $value]
  }
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  note $level "FIGURE $name $value $limit $verdict"
}

# Stop when the check cannot run
proc give_up {text} {
  foreach level {cull_lane tbr flat} {
    note $level "ERROR $text"
    note $level "RESULT FAIL (could not run)"
  }
  exit 2
}

# Open a database of its own
proc open_block {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    give_up "$path: $message"
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    give_up "$path holds no block"
  }
  return $block
}

proc microns {block value} {
  expr {$value / double([$block getDefUnits])}
}

# Sort the cells of a block
# Taps, fill, decap, end caps and antenna cells are physical only and count
# as no instance. Macros and lanes are counted apart.
proc census {block} {
  set counts [dict create logic 0 slvt 0 tap 0 spacer 0 other_physical 0 block 0 unplaced 0 logic_area 0.0 tap_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts block
      continue
    }
    if {![$inst isPlaced]} {
      dict incr counts unplaced
    }
    switch -glob -- $type {
      CORE_WELLTAP {
        dict incr counts tap
        dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
      }
      CORE_SPACER {
        dict incr counts spacer
      }
      CORE_ANTENNACELL - ENDCAP* {
        dict incr counts other_physical
      }
      default {
        dict incr counts logic
        dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
          dict incr counts slvt
        }
      }
    }
  }
  return $counts
}

puts "Reading $lane_odb and $top_odb"
set lane [open_block $lane_odb]
set top [open_block $top_odb]
note cull_lane "layout targets of cull_lane, $lane_odb"
note tbr "layout targets of tbr, $top_odb"
note flat "layout targets of the whole block, $lane_count x $lane_odb in $top_odb"

# Measure lane utilization
# Every placed standard cell counts, taps included. Fill and decap cells are
# left out, because they only fill the rows that logic leaves free.
set lane_cells [census $lane]
set core [$lane getCoreArea]
set core_area [expr {[microns $lane [$core dx]] * [microns $lane [$core dy]]}]
set cell_area [expr {[dict get $lane_cells logic_area] + [dict get $lane_cells tap_area]}]
if {$core_area <= 0} {
  give_up "$lane_odb has no core area"
}
note cull_lane [format "INFO cell area %.1f um2 (%d cells %.1f um2, %d taps %.1f um2), core %.2f x %.2f um = %.1f um2" \
  $cell_area [dict get $lane_cells logic] [dict get $lane_cells logic_area] [dict get $lane_cells tap] \
  [dict get $lane_cells tap_area] [microns $lane [$core dx]] [microns $lane [$core dy]] $core_area]
note cull_lane "INFO left out: [dict get $lane_cells spacer] fill and decap cells, [dict get $lane_cells other_physical] other physical cells"
figure cull_lane lane_unplaced_cells [dict get $lane_cells unplaced] 0

# Judge utilization as a target, not a ceiling
# The lane outline is sized for 60% on the final layout, so a lane far below
# it wastes top area as surely as one above it fails to route. A final layout
# cannot hit the figure exactly, so it passes within one point either way.
note cull_lane "INFO utilization must lie within $utilization_tolerance points of $utilization_limit%"
figure cull_lane lane_utilization_pct [expr {100.0 * $cell_area / $core_area}] $utilization_limit near

# Find the lanes in the top
set lanes {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "cull_lane"} {
    if {![$inst isPlaced]} {
      give_up "[$inst getName] is not placed"
    }
    lappend lanes $inst
  }
}
figure tbr lane_instances [llength $lanes] $lane_count equal

# Measure the channels between lanes
# Two lanes face each other across a channel when their spans overlap on the
# other axis and no third lane lies between them. The gap that holds the die
# centerline in y is the spine, not a channel.
set die [$top getDieArea]
set centerline [expr {([$die yMin] + [$die yMax]) / 2}]
set channels {x {} y {}}
set overlaps {}
set spine_gaps {}
foreach first $lanes {
  foreach second $lanes {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lappend overlaps "[$first getName] and [$second getName]"
      continue
    }
    if {$overlap_y > 0} {
      set axis x
      set low [expr {min([$a xMax], [$b xMax])}]
      set high [expr {max([$a xMin], [$b xMin])}]
      set gap_box [list $low [expr {max([$a yMin], [$b yMin])}] $high [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$overlap_x > 0} {
      set axis y
      set low [expr {min([$a yMax], [$b yMax])}]
      set high [expr {max([$a yMin], [$b yMin])}]
      if {$low <= $centerline && $centerline <= $high} {
        lappend spine_gaps [format "%s-%s %.2f um" [$first getName] [$second getName] [microns $top [expr {$high - $low}]]]
        continue
      }
      set gap_box [list [expr {max([$a xMin], [$b xMin])}] $low [expr {min([$a xMax], [$b xMax])}] $high]
    } else {
      continue
    }
    lassign $gap_box gap_x0 gap_y0 gap_x1 gap_y1
    set blocked 0
    foreach third $lanes {
      set c [$third getBBox]
      if {$third ne $first && $third ne $second && [$c xMin] < $gap_x1 && [$c xMax] > $gap_x0
          && [$c yMin] < $gap_y1 && [$c yMax] > $gap_y0} {
        set blocked 1
      }
    }
    if {!$blocked} {
      dict lappend channels $axis [list [microns $top [expr {$high - $low}]] "[$first getName]-[$second getName]"]
    }
  }
}
foreach axis {x y} {
  set found [lsort -real -index 0 [dict get $channels $axis]]
  if {[llength $found] == 0} {
    note tbr "INFO no channel between lanes in $axis"
    continue
  }
  note tbr "INFO channels in $axis: [join [lmap entry $found {format {%s %.2f um} {*}[lreverse $entry]}] {, }]"
  figure tbr lane_channel_${axis}_um [lindex $found end 0] $channel_limit
}
if {[llength [dict get $channels x]] + [llength [dict get $channels y]] == 0} {
  give_up "no channel between lanes found in $top_odb"
}
if {[llength $spine_gaps] > 0} {
  note tbr "INFO across the spine, not channels: [join $spine_gaps {, }]"
}
foreach pair $overlaps {
  note tbr "INFO overlapping lanes: $pair"
}
figure tbr lane_overlaps [llength $overlaps] 0

# Count SLVT cells at each level and flat
set top_cells [census $top]
foreach {level counts} [list cull_lane $lane_cells tbr $top_cells] {
  note $level [format "INFO %d SLVT of %d instances, %d taps, %d fill and decap and %d other physical cells not counted" \
    [dict get $counts slvt] [dict get $counts logic] [dict get $counts tap] [dict get $counts spacer] \
    [dict get $counts other_physical]]
  if {[dict get $counts logic] == 0} {
    give_up "$level has no standard cells"
  }
  figure $level slvt_pct_$level [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}] $slvt_limit
}
set flat_slvt [expr {[llength $lanes] * [dict get $lane_cells slvt] + [dict get $top_cells slvt]}]
set flat_logic [expr {[llength $lanes] * [dict get $lane_cells logic] + [dict get $top_cells logic]}]
note flat "INFO $flat_slvt SLVT of $flat_logic instances ([llength $lanes] lanes and the top's own cells, physical-only cells and macros not counted)"
figure flat slvt_pct_flat [expr {100.0 * $flat_slvt / $flat_logic}] $slvt_limit

# Close the reports
set verdict [expr {$failures > 0 ? "RESULT FAIL ($failures figures missed)" : "RESULT PASS"}]
foreach level {cull_lane tbr flat} {
  note $level $verdict
  close $reports($level)
}
exit [expr {$failures > 0}]
