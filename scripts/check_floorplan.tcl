# Floorplan and scan check

set passed 0
set failed 0
set skipped 0

# Print and count one check
proc result {status name figure} {
  global passed failed skipped
  puts [format "%-4s %-22s %s" $status $name $figure]
  switch $status {
    PASS {incr passed}
    FAIL {incr failed}
    default {incr skipped}
  }
}

# Convert database units
proc microns {block value} {
  return [expr {$value / double([$block getDefUnits])}]
}

# Open a database of its own
proc open_block {path} {
  if {![file readable $path]} {
    result FAIL read "cannot read $path"
    return NULL
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    result FAIL read "$path: $message"
    return NULL
  }
  return [[$db getChip] getBlock]
}

# Placement targets
# The lane built at the 60% outline grew from 4,466 um2 placed to 4,534 um2
# routed (1.5%), so a lane that is to end at 60% within one point is placed
# at 57% to 61%.
set lane_util_band {57.0 61.0}
set min_keepout 1.0
set max_channel 12.0
set corner_reach 10.0
set routing_targets {cull_lane {M1 M2 M6} tbr {M1 M2 M7}}

# Open both levels
puts "Reading $::env(LANE_DB) and $::env(TOP_DB)"
set lane [open_block $::env(LANE_DB)]
set top [open_block $::env(TOP_DB)]
if {$lane == "NULL" || $top == "NULL"} {
  puts "floorplan: $passed passed, $failed failed, $skipped skipped"
  exit 1
}

# Check lane utilization
set core [$lane getCoreArea]
set core_area [expr {[microns $lane [$core dx]] * [microns $lane [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$lane getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [microns $lane [$master getWidth]] * [microns $lane [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $lane_util_band low high
set figure [format "%.1f%% (%.0f of %.0f um2, band %.0f-%.0f%%)" $utilization $cell_area $core_area $low $high]
if {$unplaced > 0} {
  result FAIL lane_utilization "$unplaced cells unplaced"
} elseif {$utilization < $low || $utilization > $high} {
  result FAIL lane_utilization $figure
} else {
  result PASS lane_utilization $figure
}

# Check keep-outs around top macros
set macros {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows [$top getRows]
set closest 1e9
set closest_name ""
foreach macro $macros {
  set box [$macro getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    set gap_x [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
    set gap_y [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
    set gap [microns $top [expr {max($gap_x, $gap_y)}]]
    if {$gap < $closest} {
      set closest $gap
      set closest_name [$macro getName]
    }
  }
}
set figure [format "%d macros, nearest row %.2f um from %s (at least %.1f um)" \
  [llength $macros] $closest $closest_name $min_keepout]
if {[llength $macros] != 24} {
  result FAIL keepouts "[llength $macros] macros, 24 expected"
} elseif {$closest < $min_keepout} {
  result FAIL keepouts $figure
} else {
  result PASS keepouts $figure
}

# Check lane pins on the south edge
set die [$lane getDieArea]
set total 0
set off_edge {}
foreach bterm [$lane getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr total
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
set lane_master [[[$top getChip] getDb] findMaster cull_lane]
set abstract_off 0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] != 0} {
        incr abstract_off
      }
    }
  }
}
set figure "[expr {$total - [llength $off_edge]}] of $total on the south edge, $abstract_off off it in the top's abstract"
if {$total == 0 || [llength $off_edge] > 0 || $abstract_off > 0} {
  result FAIL lane_pin_side "$figure [lrange $off_edge 0 4]"
} else {
  result PASS lane_pin_side $figure
}

# Check that the top was built with this lane's abstract
set lane_die [$lane getDieArea]
set lane_pins [lsort [lmap bterm [$lane getBTerms] {$bterm getName}]]
set abstract_pins [lsort [lmap mterm [$lane_master getMTerms] {$mterm getName}]]
set figure [format "lane %.2f x %.2f um with %d pins, abstract %.2f x %.2f um with %d pins" \
  [microns $lane [$lane_die dx]] [microns $lane [$lane_die dy]] [llength $lane_pins] \
  [microns $top [$lane_master getWidth]] [microns $top [$lane_master getHeight]] [llength $abstract_pins]]
if {[$lane_die dx] != [$lane_master getWidth] || [$lane_die dy] != [$lane_master getHeight] || $lane_pins != $abstract_pins} {
  result FAIL lane_abstract_match $figure
} else {
  result PASS lane_abstract_match $figure
}

# Check top pins by interface
set die [$top getDieArea]
set head_east [[[$top findInst u_lane_1] getBBox] xMin]
set reach [expr {round($corner_reach * [$top getDefUnits])}]
set counts {}
set wrong {}
foreach bterm [$top getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  if {[regexp {^mc_} $name]} {
    set side west
    set ok $west
  } elseif {[regexp {^rast_} $name]} {
    set side east
    set ok $east
  } elseif {[regexp {^s_axi_} $name] && $name != "s_axi_aresetn"} {
    set side southwest
    set ok [expr {$south && [$box xMax] <= $head_east}]
  } elseif {$name in {clk rst_n s_axi_aresetn axi_phase}} {
    set side corner
    set ok [expr {($south || $west) && [$box xMin] - [$die xMin] + [$box yMin] - [$die yMin] <= $reach}]
  } else {
    set side south
    set ok $south
  }
  dict incr counts $side
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
}
set figure [join [lmap {side count} $counts {format "%s %d" $side $count}] ", "]
if {[llength $wrong] > 0} {
  result FAIL top_pin_sides "[llength $wrong] misplaced: [lrange $wrong 0 5]"
} else {
  result PASS top_pin_sides $figure
}

# Check lane orientation and columns
set core_box [$top getCoreArea]
set centerline [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$top findInst u_lane_$k]
  if {$inst == "NULL"} {
    lappend wrong "u_lane_$k missing"
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $centerline}]
  set expected [expr {$k % 2 == 0 ? "R0" : "MX"}]
  if {[$inst getOrient] != $expected || $north != ($k % 2 == 0)} {
    lappend wrong "u_lane_$k [$inst getOrient]"
  }
  set column_x($k) [$box xMin]
}
for {set k 0} {$k < 8} {incr k 2} {
  if {[info exists column_x($k)] && [info exists column_x([expr {$k + 1}])] && $column_x($k) != $column_x([expr {$k + 1}])} {
    lappend wrong "u_lane_$k and u_lane_[expr {$k + 1}] not in one column"
  }
  if {$k > 0 && [info exists column_x($k)] && [info exists column_x([expr {$k - 2}])] && $column_x($k) <= $column_x([expr {$k - 2}])} {
    lappend wrong "u_lane_$k west of u_lane_[expr {$k - 2}]"
  }
}
if {[llength $wrong] > 0} {
  result FAIL lane_orientation [join $wrong ", "]
} else {
  result PASS lane_orientation "even lanes R0 north, odd lanes MX south, lane k in column k/2"
}

# Check that SRAM pins face their FIFO logic
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[regexp {^u_fifo_([0-3])\.} [$inst getName] -> fifo]} {
    lassign [$inst getLocation] x y
    lappend logic_x($fifo) $x
  }
}
set wrong {}
set facing {}
foreach inst $macros {
  if {![regexp {^u_fifo_([0-3])\.u_sram_[0-3]\.u_macro$} [$inst getName] -> fifo]} {
    continue
  }
  set box [$inst getBBox]
  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] == [$box xMin]} {
      incr pins_west
    } elseif {[$pin_box xMax] == [$box xMax]} {
      incr pins_east
    }
  }
  if {![info exists logic_x($fifo)]} {
    lappend wrong "u_fifo_$fifo has no placed logic"
    continue
  }
  set centroid [expr {[tcl::mathop::+ {*}$logic_x($fifo)] / double([llength $logic_x($fifo)])}]
  if {$pins_west > 0 && $pins_east == 0} {
    set ok [expr {$centroid < [$box xMin]}]
    set side west
  } elseif {$pins_east > 0 && $pins_west == 0} {
    set ok [expr {$centroid > [$box xMax]}]
    set side east
  } else {
    set ok 0
    set side mixed
  }
  dict set facing u_fifo_$fifo "[$inst getOrient] pins $side"
  if {!$ok} {
    lappend wrong [format "%s %s pins %s, logic at x %.1f um" [$inst getName] [$inst getOrient] $side \
      [microns $top $centroid]]
  }
}
if {[llength $wrong] > 0} {
  result FAIL sram_orientation "[llength $wrong] facing away: [lrange $wrong 0 3]"
} elseif {[dict size $facing] != 4} {
  result FAIL sram_orientation "found [dict size $facing] FIFO groups"
} else {
  result PASS sram_orientation [join [lmap {group text} $facing {format "%s %s" $group $text}] ", "]
}

# Check channels between lanes
set widest 0.0
set figures {}
foreach row {0 1} {
  for {set column 0} {$column < 3} {incr column} {
    set west [$top findInst u_lane_[expr {2 * $column + $row}]]
    set east [$top findInst u_lane_[expr {2 * $column + 2 + $row}]]
    if {$west == "NULL" || $east == "NULL"} {
      continue
    }
    set gap [microns $top [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend figures [format "%.2f" $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0} {
      set widest 1e9
    }
  }
}
set figure "widest [format %.2f $widest] um of $max_channel ([join $figures {, }])"
if {[llength $figures] != 6 || $widest > $max_channel} {
  result FAIL lane_channels $figure
} else {
  result PASS lane_channels $figure
}

# Check routing layers in the settings and the pins
proc layer_number {name} {
  if {[regexp {^M([0-9])$} $name -> number]} {
    return $number
  }
  return -1
}

# Collect the routing layers that the settings name
proc settings_layers {files} {
  set found {}
  foreach file $files {
    if {![file readable $file]} {
      return [list error "cannot read $file"]
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*(export\s+)?(MIN|MAX)_ROUTING_LAYER\s*[?:]?=\s*(M[0-9])} $line -> - kind layer]} {
        lappend found [string tolower $kind] $layer [file tail $file]
      } elseif {[regexp {set_routing_layers.*-signal\s+(M[0-9])-(M[0-9])} $line -> low high]} {
        lappend found min $low [file tail $file] max $high [file tail $file]
      }
    }
    close $handle
  }
  return $found
}

set settings [dict create \
  cull_lane [list $::env(LANE_CONFIG) [file join [file dirname [info script]] ../flow/scripts/lane_place.tcl]] \
  tbr [list $::env(TOP_CONFIG) [file join [file dirname [info script]] ../flow/scripts/top_place.tcl]]]
foreach level {cull_lane tbr} {
  lassign [dict get $routing_targets $level] lowest highest_min top_layer
  set found [settings_layers [dict get $settings $level]]
  set wrong {}
  set seen {}
  if {[lindex $found 0] == "error"} {
    lappend wrong [lindex $found 1]
  } else {
    foreach {kind layer file} $found {
      lappend seen "$kind $layer ($file)"
      set number [layer_number $layer]
      if {$kind == "max" && $layer != $top_layer} {
        lappend wrong "$file max $layer"
      }
      if {$kind == "min" && ($number < [layer_number $lowest] || $number > [layer_number $highest_min])} {
        lappend wrong "$file min $layer"
      }
    }
    if {[lsearch -exact $found max] < 0} {
      lappend wrong "no maximum routing layer in the settings"
    }
  }

  # Check that no signal pin lies above the level's top layer
  set block [expr {$level == "tbr" ? $top : $lane}]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
          incr high_pins
        }
      }
    }
  }
  if {$high_pins > 0} {
    lappend wrong "$high_pins pins above $top_layer"
  }
  if {[llength $wrong] > 0} {
    result FAIL routing_layers_$level [join $wrong ", "]
  } else {
    result PASS routing_layers_$level "[join $seen {, }], pins up to $top_layer"
  }
}

# Check that the lane abstract leaves M7 to the top
set high_shapes 0
foreach obstruction [$lane_master getObstructions] {
  if {[layer_number [[$obstruction getTechLayer] getName]] > 6} {
    incr high_shapes
  }
}
if {$high_shapes > 0} {
  result FAIL lane_abstract_layers "$high_shapes obstructions above M6"
} else {
  result PASS lane_abstract_layers "no obstruction above M6"
}

# Check scan flops and chains
# Repair may put buffers or inverter pairs between one flop's QN and the next
# SI, so a chain is followed through single-input cells.
proc single_input_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$inputs == 1 && $output != "NULL" && ![[$inst getMaster] isSequential]} {
      lappend cells $output
    }
  }
  return $cells
}

proc chain_step {net} {
  set front [list $net]
  for {set level 0} {$level < 64} {incr level} {
    set found {}
    foreach candidate $front {
      foreach iterm [$candidate getITerms] {
        if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI"} {
          lappend found [$iterm getInst]
          set net $candidate
        }
      }
    }
    if {[llength $found] > 0} {
      return [list $found $net]
    }
    set next {}
    foreach candidate $front {
      lappend next {*}[single_input_cells $candidate]
    }
    set front $next
  }
  return [list {} $net]
}

proc chain_outputs {net} {
  set front [list $net]
  set names {}
  for {set level 0} {$level < 64} {incr level} {
    foreach candidate $front {
      foreach bterm [$candidate getBTerms] {
        lappend names [$bterm getName]
      }
    }
    set next {}
    foreach candidate $front {
      lappend next {*}[single_input_cells $candidate]
    }
    set front $next
  }
  return $names
}

proc check_scan {level block chain_count} {
  set plain {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match SDF* [$master getName]]} {
      lappend scan_flops $inst
    } else {
      lappend plain [$inst getName]
    }
  }
  if {[llength $scan_flops] == 0 || [llength $plain] > 0} {
    result FAIL scan_flops_$level "[llength $scan_flops] scan flops, [llength $plain] plain: [lrange $plain 0 3]"
    return
  }
  result PASS scan_flops_$level "[llength $scan_flops] scan flops, none plain"

  # Find flops whose SI still takes their own QN
  set unstitched 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] == [[$inst findITerm QN] getNet]} {
      incr unstitched
    }
  }
  if {$unstitched == [llength $scan_flops]} {
    result SKIP scan_chains_$level "not stitched yet, so the chains are not checked"
    return
  }

  # Trace each chain from scan_in to scan_out
  set visited [dict create]
  set lengths {}
  set wrong {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
      lappend wrong "scan_in\[$chain\] unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      lassign [chain_step $net] next net
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        lappend wrong "chain $chain branches at [$net getName]"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $visited [$inst getName]]} {
        lappend wrong "chain $chain loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] $chain
      if {[string match *.first_stage* $last] && [string first [string range $last 0 [string last .first_stage $last]] [$inst getName]] != 0} {
        lappend wrong "chain $chain leaves $last for [$inst getName]"
      }
      set last [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    set ends 0
    foreach out [$net getBTerms] {
      if {[$out getName] == "scan_out\[$chain\]"} {
        set ends 1
      }
    }
    if {[llength $next] == 0 && !$ends} {
      set ends [expr {[lsearch -exact [chain_outputs $net] "scan_out\[$chain\]"] >= 0}]
    }
    if {!$ends} {
      lappend wrong "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match *.first_stage* $last]} {
      lappend wrong "chain $chain ends on $last"
    }
    lappend lengths $length
  }
  set missing [expr {[llength $scan_flops] - [dict size $visited]}]
  if {$missing != 0} {
    lappend wrong "$missing scan flops on no chain"
  }
  if {[llength $wrong] > 0} {
    result FAIL scan_chains_$level [join [lrange $wrong 0 4] ", "]
  } else {
    result PASS scan_chains_$level "$chain_count chains of [join $lengths {, }] flops"
  }
}

check_scan cull_lane $lane 4
check_scan tbr $top 8

puts "floorplan: $passed passed, $failed failed, $skipped skipped"
if {$failed > 0} {
  exit 1
}
