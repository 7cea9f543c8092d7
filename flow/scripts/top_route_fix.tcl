# Top route repair on the routed database

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/5_6_rehold_shift_ff.odb
source $scripts/top_libs.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $scripts/top_layers.tcl

# Count the ECO route's last violations
set report [open $build/reports/top_5_4_eco_route_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all {violation type} $text]
puts "Route repair: $violations violations after the ECO route"

# Count the nets that the repairs left without wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Route repair: $unrouted nets without wires"

# Read the constraints for the clock arrivals below
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Read the sizing session's lists
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $lines ""]
}
set resized [read_lines $build/eco/route_fix_resized.txt]
set high_nets {}
foreach name [read_lines $build/eco/route_fix_high_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the sizing session is not in the database"
  }
  lappend high_nets $net
}
puts "Route repair: [llength $resized] clock drivers upsized, [llength $high_nets] nets to lay on M6 and M7"

# Give the listed nets the trunk's wide rule before the global route
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "the block has no clock_trunk rule"
}
foreach net $high_nets {
  $net setNonDefaultRule $trunk_rule
}

# Take the global routes that the detailed route follows
global_route
global_route -start_incremental

# Find register clock pins far from their clock driver
# The clock tree put u_retire.g_buffer[0].due_data[66], placed at x 301 um,
# on a leaf buffer at x 158 um with three registers of its own. Its clock
# pin read 161 ps of slew at SS in signoff, against the SDC's 60 ps on clock
# paths. The next farthest register clock pin is
# 75 um from its driver and within the limit.
set reach 100.0
set far_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {$distance > $reach} {
      lappend far_loads [list $iterm $driver $distance]
    }
  }
}
puts "Route repair: [llength $far_loads] register clock pins over $reach um from their driver"

# Record placements, so that moved cells can be found
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [$inst getLocation]
}

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Hang each far pin on a padded branch from a nearer point of its tree
# Repeaters on a straight line from the leaf buffer, as in the core reset
# refusal run, put the register 38 ps after the latest other flop (604.1 ps
# flat at SS) and broke the 600 ps insertion and 100 ps skew limits. The branch
# starts instead at the upstream clock pin nearest the register (for
# due_data[66], the output of its clock gate, 101 um away against 148 um),
# and padding buffers are added on the line to it until the register's
# arrival reaches the mean arrival of the other registers on its leaf.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set changed_nets {}
set branch 0
foreach far $far_loads {
  lassign $far load driver distance
  incr branch
  lassign [$load getAvgXY] - load_x load_y

  # Take the siblings' mean arrival as the target
  estimate_parasitics -placement
  set total 0.0
  set siblings 0
  foreach iterm [[$load getNet] getITerms] {
    if {$iterm ne $load && [$iterm isInputSignal]} {
      set total [expr {$total + [pin_arrival $iterm]}]
      incr siblings
    }
  }
  if {$siblings == 0} {
    error "[[$load getInst] getName] has no other register on its leaf"
  }
  set target [expr {$total / $siblings}]

  # Walk up the tree to the output pin nearest the register
  # The walk ends at the register's clock gate, or ahead of the trunk and
  # its roots (clock_* cells), whose nets are left as they are.
  set tap $driver
  set nearest $distance
  set stage $driver
  while 1 {
    set input [[$stage getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set stage [clock_driver [$input getNet]]
    if {$stage eq "" || [string match clock_* [[$stage getInst] getName]]} {
      break
    }
    lassign [$stage getAvgXY] - x y
    set stage_distance [expr {(abs($x - $load_x) + abs($y - $load_y)) / 1000.0}]
    if {$stage_distance < $nearest} {
      set tap $stage
      set nearest $stage_distance
    }
  }
  if {$tap eq $driver} {
    error "no clock pin upstream of [[$load getInst] getName] lies nearer than its driver"
  }
  lassign [$tap getAvgXY] - tap_x tap_y

  # Add padding buffers on the line to the register until it reaches the target
  # The pads are spread evenly, so that no pad drives a long wire.
  set source [$tap getNet]
  lappend changed_nets $source [$load getNet]
  set pads {}
  set arrival 0.0
  while {[llength $pads] < 12} {
    set name "clock_far_${branch}_pad_[expr {[llength $pads] + 1}]"
    set pad [odb::dbInst_create $block $pad_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$pad findITerm A] connect $source
    [$pad findITerm Y] connect $net
    $pad setPlacementStatus PLACED
    lappend pads $pad
    lappend changed_nets $net
    set source $net
    $load disconnect
    $load connect $source
    set count [llength $pads]
    for {set index 0} {$index < $count} {incr index} {
      set share [expr {($index + 0.5) / $count}]
      [lindex $pads $index] setLocation [expr {round($tap_x + $share * ($load_x - $tap_x))}] \
        [expr {round($tap_y + $share * ($load_y - $tap_y))}]
    }
    estimate_parasitics -placement
    set arrival [pin_arrival $load]
    if {$arrival >= $target - 10.0} {
      break
    }
  }
  set index [llength $pads]
  puts [format "Route repair: %s, %.1f um from %s, on %s behind %d pads, %.1f ps for a target of %.1f ps" \
    [[$load getInst] getName] $distance [[$driver getInst] getName] \
    [[$tap getInst] getName] $index $arrival $target]
  if {abs($arrival - $target) > 20.0} {
    error "the padded branch misses its target by more than 20 ps"
  }
}

# Legalize the padding buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $place_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place_before $name] && [dict get $place_before $name] ne [$inst getLocation]} {
    error "the padding buffers moved $name"
  }
}

global_route -end_incremental

# Lay one clock net on a run layer and a drop layer
# The global router takes no layer range for one net. Each pin's cell gets
# a stack of guides up to the drop layer, one run crosses every pin along
# the driver's row, and drops join the pins in other rows to it.
source $scripts/trunk_layers.tcl
proc lay_clock_net {net run drop} {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set driver_box [[clock_driver $net] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set cells {}
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] < 2} {
    puts "Route repair: [$net getName] lies in one routing cell and keeps its guides"
    return
  }
  set nearest ""
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $driver_x, $driver_x - $x1) + max(0, $y0 - $driver_y, $driver_y - $y1)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set row_y0 $y0
      set row_y1 $y1
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set top [lsearch -exact $layers $drop]
  set x_min [lindex $cells 0 0]
  set x_max [lindex $cells 0 2]
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1
    set x_min [expr {min($x_min, $x0)}]
    set x_max [expr {max($x_max, $x1)}]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    foreach layer [lrange $layers 0 [expr {$top - 1}]] next [lrange $layers 1 $top] {
      set guide [add_guide $net $layer $next $box]
      if {$layer eq "M1"} {
        $guide setIsConnectedToTerm 1
      }
    }
    add_guide $net $drop $drop $box
    if {$y0 != $row_y0} {
      add_guide $net $drop $drop [odb::new_Rect $x0 [expr {min($y0, $row_y0)}] $x1 [expr {max($y1, $row_y1)}]]
      add_guide $net $run $drop [odb::new_Rect $x0 $row_y0 $x1 $row_y1]
    }
  }
  add_guide $net $run $run [odb::new_Rect $x_min $row_y0 $x_max $row_y1]
  puts [format "Route repair: %s laid on %s and %s, %.1f um along the driver's row" \
    [$net getName] $run $drop [expr {($x_max - $x_min) / 1000.0}]]
}

# Lay the lane clock roots on M4 and M5
# In the core reset refusal run the router gave clock_root_lane_1_net
# guides down to M3, the detailed route laid its 65 um vertical run there,
# and clock_lane_pin_1/A read 73.6 ps of slew at SS against the SDC's
# 60 ps, with lane 1's flops 18 ps after lane 0's. The other seven lane
# roots took M4 and M5 and read 25 to 34 ps.
foreach net [$block getNets] {
  if {[string match clock_root_lane_*_net [$net getName]]} {
    if {[llength [$net getGuides]] == 0} {
      error "[$net getName] has no global route"
    }
    lay_clock_net $net M4 M5
  }
}

# Lay the listed clock nets on M6 and M7
# At the trunk's width M6 has about a fifth of the resistance of a minimum
# M4 or M5 wire.
foreach net $high_nets {
  lay_clock_net $net M6 M7
}
# Route every net again from its global route
# A detailed route that keeps the other wires and routes only the hold
# steps' nets stops with checkConnectivity breaks and a segmentation fault
# at the start of its first pass, so every net is routed from the global
# routes, as the ECO route does. With nothing to mend the route is kept.
# One net's last spacing violation can outlast eight passes, and routing
# it alone can stop with DRT-1231 (a pin with no access point). Passes
# after the eighth take about 20 s each with few violations left, so the
# route gets up to 20.
if {$unrouted > 0 || $violations > 0 || [llength $far_loads] > 0 || [llength $resized] > 0 || [llength $high_nets] > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "Route repair: detailed route of every net, $cleared wires cleared"
  detailed_route \
    -output_drc $build/reports/top_5_6_route_fix_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1
} else {
  file copy -force $build/reports/top_5_4_eco_route_drc.rpt $build/reports/top_5_6_route_fix_drc.rpt
}
global_connect
write_db $build/5_6_route_fix.odb
