# Top placement

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/3_scan.odb
source $scripts/top_libs.tcl
source $scripts/scan_stitch.tcl
read_sdc $::env(TOP_SDC)
source $scripts/top_limits.tcl
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the spine band from the floorplan blockages
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
puts [format "Spine band %.3f to %.3f um" [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

# Remove synthesis buffers
remove_buffers

# Buffer every port
# A buffer at each port gives the die a fixed load and drive at the top's
# edge, whatever logic lies behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# Spread the tie cells
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Find the wide nets
set wide_nets {}
foreach net [$block getNets] {
  set loads 0
  set skip 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getSigType] == "CLOCK" || [string match TIE* [$master getName]]} {
      set skip 1
    }
  }
  if {!$skip && $loads > 48} {
    lappend wide_nets [$net getName]
  }
}
puts "Wide nets: [llength $wide_nets]"

# Place globally
puts "Global placement"
global_placement -timing_driven -density 0.6

# Move the AXI phase capture register and its port buffer beside the pin
# Its budget leaves the input's own route little room, and the placer put
# the register by the clock gate that its later stages feed.
set phase_pin [$block findBTerm axi_phase]
set phase_box [$phase_pin getBBox]
set phase_cells [list [$block findInst {axi_phase_in_q$_DFF_P_}]]
foreach iterm [[$phase_pin getNet] getITerms] {
  lappend phase_cells [$iterm getInst]
}
foreach inst $phase_cells {
  if {$inst eq "NULL"} {
    error "no AXI phase capture register axi_phase_in_q"
  }
  $inst setLocation [expr {[$phase_box xMax] + 2 * $dbu}] [expr {max([$phase_box yMin], 2 * [[[lindex [$block getRows] 0] getSite] getHeight])}]
  puts "Moved [$inst getName] beside the axi_phase pin"
}

# Find fan-out and retire registers by column
# Their generate blocks name the column (g_column) or the lane (g_lane).
for {set column 0} {$column < 4} {incr column} {
  set members($column) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^u_(fanout|retire)\.g_(column|lane)\\?\[([0-9]+)\\?\]\.} [$inst getName] -> unit kind index]} {
    continue
  }
  if {$kind == "lane"} {
    set index [expr {$index / 2}]
  }
  lappend members($index) $inst
}
if {[llength $members(0)] == 0} {
  puts "Error: no fan-out or retire registers found by name"
  exit 1
}

# Pull column registers under their column
# With the band blockages in place, the placer's own regions counted them as
# fixed area inside every region and diverged (GPL-0305). Registers that land
# outside their column are therefore moved into the band under it here.
set moved 0
for {set column 0} {$column < 4} {incr column} {
  set lane_box [[$block findInst u_lane_[expr {2 * $column}]] getBBox]
  set west [$lane_box xMin]
  set east [expr {[$lane_box xMax] - 2 * $dbu}]
  foreach inst $members($column) {
    lassign [$inst getLocation] x y
    if {$x < $west || $x > $east} {
      set y [expr {min(max($y, $band_bottom), $band_top - 2 * $dbu)}]
      $inst setLocation [expr {min(max($x, $west), $east)}] $y
      incr moved
    }
  }
}
puts "Moved $moved column registers under their column"

# Pull FIFO logic into the strip its pins face
set halo [expr {3 * $dbu}]
foreach fifo {0 1 2 3} {
  set macro [$block findInst u_fifo_$fifo.u_sram_0.u_macro]
  set box [$macro getBBox]
  set facing_east [expr {[$macro getOrient] == "MY"}]
  set neighbour [expr {$facing_east ? [[$block getDieArea] xMax] : 0}]
  foreach other [$block getInsts] {
    if {![string match *.u_macro [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {$facing_east && [$other_box xMin] >= [$box xMax]} {
      set neighbour [expr {min($neighbour, [$other_box xMin])}]
    } elseif {!$facing_east && [$other_box xMax] <= [$box xMin]} {
      set neighbour [expr {max($neighbour, [$other_box xMax])}]
    }
  }
  if {$facing_east} {
    set west [expr {[$box xMax] + $halo}]
    set east [expr {([$box xMax] + $neighbour) / 2}]
  } else {
    set west [expr {([$box xMin] + $neighbour) / 2}]
    set east [expr {[$box xMin] - $halo}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match u_fifo_$fifo.* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $west || $x > $east} {
      $inst setLocation [expr {min(max($x, $west), $east)}] $y
      incr moved
    }
  }
  puts [format "FIFO %d: moved %d cells into x %.1f to %.1f um" $fifo $moved \
    [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}

# Stitch the top's own chains
stitch_scan_chains 8

# Move each scan_out buffer beside its port
# The stitcher leaves it at the chain's tail, up to 420 um from the port in
# the southwest corner, and repair_design left that port net unbuffered
# (2.4 ns of slew at scan_out[7], -141 ps). Beside the port, the long run is
# the internal net from the tail, which repair buffers.
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[string match scan_out_buffer* [$buffer getName]]} {
      set box [$bterm getBBox]
      $buffer setLocation [$box xMin] [expr {max([$box yMin], 2 * [[[lindex [$block getRows] 0] getSite] getHeight])}]
    }
  }
}

# Put each synchronizer's second stage right behind its first
# The lane's stitcher pairs the stages by the name second_stage, but synthesis
# names that flop after the wrapper's output (data_out).
proc scan_successors {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SI"} {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend result $bterm
    }
  }
  return $result
}

proc reconnect {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

foreach first [$block getInsts] {
  set name [$first getName]
  if {![string match *.first_stage* $name]} {
    continue
  }
  set prefix [string range $name 0 [string last .first_stage $name]]
  foreach second [$block getInsts] {
    if {$second != $first && [string first $prefix [$second getName]] == 0 && [string match SDFH* [[$second getMaster] getName]]} {
      break
    }
  }
  set first_out [[$first findITerm QN] getNet]
  set second_in [[$second findITerm SI] getNet]
  if {$second_in == $first_out} {
    continue
  }
  set second_out [[$second findITerm QN] getNet]
  reconnect [scan_successors $second_out] $second_in
  reconnect [scan_successors $first_out] $second_out
  reconnect [list [$second findITerm SI]] $first_out
  puts "Moved [$second getName] behind $name"
}

# Build placed buffer trees on the wide nets
# repair_design buffers a wide net such as scan_en (9,000 loads) or the core
# reset as one long chain along its Steiner tree, up to 70 stages deep. Each
# such net is therefore flattened again after global placement and given a
# tree whose groups come from splitting the loads at the median.
proc collapse_buffers {net} {
  set block [ord::get_db_block]
  while 1 {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] == 0} {
      return
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $net
      }
      odb::dbNet_destroy $output
    }
  }
}

# Split loads at the median of their wider spread
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

# Add one buffer per group, level by level, up to the driver
proc build_buffer_tree {net_name leaf_cell upper_cell size} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set level 0
  while 1 {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $size} {
      break
    }
    set index 0
    foreach group [split_loads $loads $size] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] - pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set name ${net_name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "$net_name tree level $level: $index buffers"
    incr level
  }
}

# Rebuild each wide net
foreach net_name $wide_nets {
  collapse_buffers [$block findNet $net_name]
  build_buffer_tree $net_name BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 20
}

# Repair
# The fan-out limit applies to repair only. It makes repair_design split the
# remaining nets of 25 to 48 loads, such as the 254-bit register enables.
puts "Repair"
source $scripts/top_lane_repeaters.tcl
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_design -slew_margin 10 -cap_margin 10

# Repair the test-input trees with the inputs free
# Held by case analysis, their nets are left alone by repair_design, and the
# roots of the scan_en and test_mode trees kept up to 1.8 ns of slew.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Legalize
# Repair drops some buffers over the lanes, more than 100 rows from a free
# site, so the displacement limit is raised to 150 um by 100 um.
puts "Detailed placement"
if {[catch {detailed_placement -max_displacement {150 100}} message]} {
  write_db $build/3_place_failed.odb
  error "detailed placement failed, database in $build/3_place_failed.odb: $message"
}
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db $build/3_place_failed.odb
  error "placement check failed, database in $build/3_place_failed.odb: $message"
}

# Save the placement
write_db $build/3_place.odb
