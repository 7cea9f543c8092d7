# Top clock tree

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/3_place.odb
source $scripts/top_libs.tcl
source $scripts/stage_report.tcl
source $scripts/scan_order.tcl
source $scripts/clock_slew.tcl
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7_75t_*}

# Keep every net above the leaves on M4 to M7
# The global router gives the clock range only to nets that drive no clock
# sink, so the leaf nets stay on the signal layers. With that range on M6 and
# M7 only, the full global route ran all 50 overflow passes for about
# 15 minutes, and nets between clock buffers detoured around the crowded
# head column (u_merge.out_clk: guides 127 um tall over loads 53 um apart,
# 494 ps of slew, 3,200 hold buffers at FF). On M4 to M7 it ended without
# overflow after 11 passes in about a minute. The trunk's climb is steered
# to M7 in top_layers.tcl.
set_routing_layers -signal M2-M7 -clock M4-M7
source $scripts/top_layers.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_cell BUFx12f_ASAP7_75t_L
set driver_cell BUFx6f_ASAP7_75t_L
set pad_cell BUFx2_ASAP7_75t_L
set macro_leaf_cell BUFx16f_ASAP7_75t_L

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Add a placed buffer that drives a new net
proc add_buffer {name cell input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [um $x] [um $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# Find the spine and the lane clock pins
set spine_bottom [to_um [[[$block findInst u_lane_1] getBBox] yMax]]
set spine_top [to_um [[[$block findInst u_lane_0] getBBox] yMin]]
set centerline [expr {($spine_bottom + $spine_top) / 2}]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [[[$block findInst u_lane_$lane] findITerm clk] getAvgXY] - x y
  set lane_pin_x($lane) [to_um $x]
  set lane_pin_y($lane) [to_um $y]
}
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) $lane_pin_x([expr {2 * $column}])
  set lane_box [[$block findInst u_lane_[expr {2 * $column}]] getBBox]
  set column_west($column) [to_um [$lane_box xMin]]
  set column_east($column) [to_um [$lane_box xMax]]
}
set sram_west 1e9
set sram_east 0
set sram_bottom 1e9
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set sram_west [expr {min($sram_west, [to_um [$box xMin]])}]
    set sram_east [expr {max($sram_east, [to_um [$box xMax]])}]
    set sram_bottom [expr {min($sram_bottom, [to_um [$box yMin]])}]
    set sram_top [expr {max($sram_top, [to_um [$box yMax]])}]
  }
}
puts [format "Spine %.1f to %.1f um, SRAM stacks x %.1f to %.1f um" $spine_bottom $spine_top $sram_west $sram_east]

# Move each clock gate to its registers
# Placement puts a gate by its enable logic, up to 100 um from the registers
# it clocks, and the tree below it then starts with that wire. The five
# slowest gated groups arrived 70 ps after the flop target.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $sinks] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  incr moved_gates
}
detailed_placement -max_displacement {150 100}
puts "Moved $moved_gates clock gates to their registers"

# Sort the clock sinks into groups
# Each lane pin is a group of its own, and so is each clock gate, which is
# judged by the flops behind it. The top's flops go to the column whose span
# holds them, split at the centerline into a north and a south half, or to
# the head group west of the first column. Each FIFO's SRAM clock pins form a
# group, so that they can be given their own arrival.
proc column_of {x} {
  global column_west
  set found head
  for {set column 0} {$column < 4} {incr column} {
    if {$x >= $column_west($column) - 3.0} {
      set found $column
    }
  }
  return $found
}
set clock_net [$block findNet clk]
set groups {}
set group_source {}
set gated_sinks {}
set gated_nets {}
set gate_names {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$iterm getAvgXY] - x y
  set x [to_um $x]
  set y [to_um $y]
  set half [expr {$y >= $centerline ? "north" : "south"}]
  set quarter [expr {$y >= $centerline ? ($y >= ($centerline + $spine_top) / 2 ? "north_outer" : "north_inner") \
    : ($y < ($centerline + $spine_bottom) / 2 ? "south_outer" : "south_inner")}]
  if {[$master getName] eq "cull_lane"} {
    regexp {u_lane_([0-9])} [$inst getName] -> lane
    set group lane_$lane
    dict set group_source $group [expr {$lane / 2}]
  } elseif {[$master getName] eq "fakeregfile_64x64"} {
    regexp {u_fifo_([0-3])} [$inst getName] -> fifo
    set group sram_$fifo
    dict set group_source $group head
  } elseif {[string match ICG* [$master getName]]} {
    set group gate_[dict size $gated_sinks]
    dict set gate_names $group [$inst getName]
    set column [column_of $x]
    dict set group_source $group $column
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets $gated_net
    dict set gated_sinks $group [lmap load [$gated_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  } else {
    set column [column_of $x]
    set group [expr {$column eq "head" ? "head_$quarter" : "column_${column}_$half"}]
    dict set group_source $group $column
  }
  dict lappend groups $group $iterm
}

# Split large flop groups at their median
# A group of 548 sinks in the southwest corner took 106 ps below its feed
# and arrived 29 ps after the flop target, so groups over 300 sinks are cut
# in two across their longer side.
set split_limit 300
foreach group [dict keys $groups] {
  set members [dict get $groups $group]
  if {[regexp {^(lane|sram|gate)_} $group] || [llength $members] <= $split_limit} {
    continue
  }
  set xs [lmap iterm $members {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $members {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $members {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half_count [expr {[llength $sorted] / 2}]
  dict set groups ${group}_a [lmap pair [lrange $sorted 0 [expr {$half_count - 1}]] {lindex $pair 1}]
  dict set groups ${group}_b [lmap pair [lrange $sorted $half_count end] {lindex $pair 1}]
  dict set group_source ${group}_a [dict get $group_source $group]
  dict set group_source ${group}_b [dict get $group_source $group]
  dict unset groups $group
  dict unset group_source $group
}

# Report every planned group and check that it holds every sink
# Quarters of the head column and halves of a column that hold no sink are
# listed as empty.
set planned {}
foreach quarter {north_outer north_inner south_inner south_outer} {
  lappend planned head_$quarter
}
for {set column 0} {$column < 4} {incr column} {
  lappend planned column_${column}_north column_${column}_south
}
set grouped 0
foreach group [lsort -unique [concat $planned [dict keys $groups]]] {
  set count [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
  incr grouped $count
  if {![string match gate_* $group]} {
    set note ""
    if {![dict exists $groups $group]} {
      set note [expr {[dict exists $groups ${group}_a] ? "split" : "empty"}]
    }
    puts [format "Clock group %-22s %5d sinks %s" $group $count $note]
  }
}
set clock_sinks [llength [$clock_net getITerms]]
puts "Clock groups: [dict size $groups], of which [dict size $gated_sinks] clock gates, $grouped of $clock_sinks sinks"
if {$grouped != $clock_sinks} {
  error "clock groups hold $grouped sinks, the clock net has $clock_sinks"
}

# Free the clock port net
foreach members [dict values $groups] {
  foreach iterm $members {
    $iterm disconnect
  }
}

# Build the trunk
# The root sits by the port at the southwest corner. The trunk climbs the
# head column to the centerline and runs east to the middle of the spine,
# where it splits into a west and an east branch, each feeding two column
# taps, so the four taps have nearly equal wire lengths from the root.
# Repeaters stand every 120 um. On global routes of the clock nets a BUFx12f
# stage took 29.5 ps over 49 um and 34 ps over 72 um at SS, with slews under
# 35 ps, so the buffer's own delay dominates and longer stages cost less per
# um; at 120 um the slew stays well under 60 ps. A
# repeater that would fall on an SRAM or its halo is moved to the nearer
# free side, so no stage is longer than a step plus one macro's width.
set trunk_step 120.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[to_um [$box xMin]] - 3.0}] [expr {[to_um [$box yMin]] - 2.0}] \
      [expr {[to_um [$box xMax]] + 3.0}] [expr {[to_um [$box yMax]] + 2.0}]]
  }
}

proc clear_of_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box west south east north
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      return [expr {$x - $west < $east - $x ? $west - 0.5 : $east + 0.5}]
    }
  }
  return $x
}

proc trunk_run {name source x0 y0 x1 y1 {step_length ""}} {
  global trunk_cell trunk_step
  if {$step_length eq ""} {
    set step_length $trunk_step
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $step_length)))}]
  set net $source
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set x [clear_of_macros $x $y]
    set net [add_buffer ${name}_$step $trunk_cell $net $x $y]
  }
  return $net
}

set root_net [add_buffer clock_trunk_root $trunk_cell $clock_net 4.0 3.0]
set corner_net [trunk_run clock_trunk_north $root_net 4.0 3.0 6.0 $centerline]
set split_x [expr {($column_x(1) + $column_x(2)) / 2}]
set split_net [trunk_run clock_trunk_east $corner_net 6.0 $centerline $split_x $centerline]
set west_x [expr {($column_x(0) + $column_x(1)) / 2}]
set east_x [expr {($column_x(2) + $column_x(3)) / 2}]

# Drive each branch from a buffer of its own at the split
# One BUFx16f drove both branches, 224 um of wide wire, and the first
# branch buffers saw 100 and 120 ps of slew at SS on the routed fourth layout.
# Each branch runs in two stages: in one stage of 111 um the branch buffers
# saw 77.5 and 82.3 ps on the routed fifth layout, where the router put part
# of the branch on M4 at the minimum width.
set west_source [add_buffer clock_trunk_split_west $trunk_cell $split_net [expr {$split_x - 1.0}] $centerline]
set east_source [add_buffer clock_trunk_split_east $trunk_cell $split_net [expr {$split_x + 1.0}] $centerline]
set branch_step [expr {abs($split_x - $west_x) / 2 + 1.0}]
set branch_net(west) [trunk_run clock_trunk_west $west_source $split_x $centerline $west_x $centerline $branch_step]
set branch_net(east) [trunk_run clock_trunk_east_branch $east_source $split_x $centerline $east_x $centerline $branch_step]

# Add a tap at each lane column
# The first column's tap sits just east of the SRAM stacks. On the stacks it
# would stand in a strip that the FIFO logic fills, and the buffers around it
# were legalized up to 65 um away in the second try.
for {set column 0} {$column < 4} {incr column} {
  set branch [expr {$column < 2 ? "west" : "east"}]
  set branch_x [expr {$column < 2 ? $west_x : $east_x}]
  set tap_x $column_x($column)
  if {$tap_x < $sram_east + 4.0} {
    set tap_x [expr {$sram_east + 4.0}]
  }
  set tap_net($column) [trunk_run clock_tap_$column $branch_net($branch) $branch_x $centerline $tap_x $centerline]
  set tap_location($column) [list $tap_x $centerline]
  set tap_source($column) $branch_net($branch)
}

# Add a second tap for the head column and the SRAMs
# One tap for the first column, the head column and the SRAM groups drove
# 29 roots at 63 ps of slew, over the 60 ps clock-path limit. The head tap
# stands beside the first column's tap, on the same branch.
lassign $tap_location(0) tap_x tap_y
set tap_net(head) [trunk_run clock_tap_head $branch_net(west) $west_x $centerline $tap_x [expr {$centerline - 3.0}]]
set tap_location(head) [list $tap_x [expr {$centerline - 3.0}]]
set tap_source(head) $branch_net(west)

# Give every group a root buffer
# A lane group's root stands at its column's tap and drives the 70 um to the
# lane pin, so that both lanes of a column see the same short tap net. In the
# first try the lane roots stood by the lane pins on the shared tap net, and
# lane 1 arrived 40 ps after the other lanes. The other group roots also
# stand at the tap, spread along the centerline: placed beside their gates in
# the full FIFO strips and head column, they and their padding were legalized
# up to 65 um away and arrived 50 to 100 ps late. The head column's flops form
# four groups by height, because one group of 564 sinks arrived 44 ps late
# unpadded. Padding buffers are later put between the
# tap and the root until the group arrives on time.
proc add_group_root {group source_net x y members {cell ""}} {
  global driver_cell group_root
  if {$cell eq ""} {
    set cell $driver_cell
  }
  set net [add_buffer clock_root_$group $cell $source_net $x $y]
  foreach iterm $members {
    $iterm connect $net
  }
  set group_root($group) [[ord::get_db_block] findInst clock_root_$group]
  return $net
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [to_um [expr {$x / $count}]] [to_um [expr {$y / $count}]]]
}

# Feed a far flop group through repeaters
# Every group root stands near its tap, so the tap net stays short. A flop or
# SRAM group whose sinks lie more than 60 um from the tap is fed through a
# repeater run that ends at its sinks' centroid. Gates are driven straight
# from their root: fed through repeaters, the five slowest gates arrived 20
# to 40 ps later than without.
set feed_limit 60.0
set root_spread 20.0
set cts_nets $gated_nets
dict for {group members} $groups {
  set source [dict get $group_source $group]
  if {[regexp {^lane_([0-9])$} $group -> lane]} {
    lassign $tap_location($source) x y
    set y [expr {$lane % 2 ? $y - 3.0 : $y + 3.0}]
    set root_net [add_group_root $group $tap_net($source) $x $y {} $trunk_cell]

    # Drive the lane pin from a buffer beside it
    # The root's net then runs on the wide rule, where the lane pins of the
    # first column, 93 um from their root on M3, saw 110 ps of slew.
    set side [expr {$lane % 2 ? 2.0 : -2.0}]
    set pin_net [add_buffer clock_lane_pin_$lane $trunk_cell $root_net $lane_pin_x($lane) [expr {$lane_pin_y($lane) + $side}]]
    foreach iterm $members {
      $iterm connect $pin_net
    }
    continue
  }

  # Root each SRAM stack at its pin edge
  # Below a root at the tap, a feed and a tree took 149 to 199 ps to the
  # macro clock pins, where 129 ps leaves them 90 ps ahead of the flops. The
  # root stands just outside the stack's halo, halfway up its pin edge.
  if {[string match sram_* $group]} {
    lassign [centroid $members] anchor_x anchor_y
    set macro_box [[[lindex $members 0] getInst] getBBox]
    set macro_middle [to_um [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]]
    set side [expr {$anchor_x > $macro_middle ? 3.5 : -3.5}]
    set root_net [add_group_root $group $tap_net($source) [expr {$anchor_x + $side}] $anchor_y {} $trunk_cell]

    # Drive each macro's two clock pins from a buffer beside them
    # One leaf of the tree builder drove several macros' pins of 25 fF each
    # and gave 140.9 ps of slew at SS, over the 60 ps clock-path limit. A
    # BUFx6f for each macro still gave 112 ps on the routed fourth layout.
    set macro_pins [dict create]
    foreach iterm $members {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    }
    dict for {macro pins} $macro_pins {
      lassign [centroid $pins] pin_x pin_y
      set leaf_net [add_buffer clock_leaf_[string map {. _} $macro] $macro_leaf_cell $root_net [expr {$pin_x + $side}] $pin_y]
      foreach iterm $pins {
        $iterm connect $leaf_net
      }
    }
    continue
  }
  if {[string match gate_* $group]} {
    lassign [[[lindex $members 0] getInst] getLocation] anchor_x anchor_y
    set anchor_x [to_um $anchor_x]
    set anchor_y [to_um $anchor_y]
  } else {
    lassign [centroid $members] anchor_x anchor_y
  }

  # Spread the roots across the tap toward their sinks
  # On the fifth layout the head tap's 20 roots stood within 4 um of the
  # centerline, beside the trunk, and their wide M6 wires left the router 14
  # faults and three shorts there. Each root now stands at its sinks' height,
  # up to 20 um from the tap.
  lassign $tap_location($source) x y
  set x [expr {$x + 1.5 * ([incr tap_roots($source)] % 8)}]
  set y [expr {min(max($anchor_y, $y - $root_spread), $y + $root_spread)}]
  set net [add_group_root $group $tap_net($source) $x $y {}]
  if {![string match gate_* $group] && abs($anchor_x - $x) + abs($anchor_y - $y) > $feed_limit} {
    set net [trunk_run clock_feed_$group $net $x $y $anchor_x $anchor_y]
  }
  foreach iterm $members {
    $iterm connect $net
  }
  if {![string match gate_* $group]} {
    lappend cts_nets $net
  }
}

# Put the trunk on a wide rule
# At the minimum width the trunk reached the column taps at 354 ps on global
# routes, and at three times the width at 296 ps. Even multiples of the
# minimum width break the kit's W.3 rule. On M4 and M5 the wide wires met
# their vias in RECTONLY faults and bends, while M6 and M7 had none, so the
# width is raised on M6 and M7 only. Double spacing lowers coupling. The
# group roots keep the rule: at the minimum width the head column's roots,
# 50 to 100 um long, read up to 191.5 ps of slew on the full global route.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M4:M7 *2}
set wide_nets 0
foreach net [$block getNets] {
  if {[regexp {^(clock_trunk|clock_tap|clock_feed|clock_root)} [$net getName]] || [$net getName] eq "clk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr wide_nets
  }
}
puts "Wide rule on $wide_nets clock nets"

# Build the trees below the group roots
puts "Clock tree below [llength $cts_nets] group roots"
clock_tree_synthesis \
  -clk_nets [join [lmap net $cts_nets {$net getName}] " "] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement -max_displacement {150 100}

# Order the scan chains by clock leaf
# On the tree of the fifth version this cut the hops between leaves from
# 7,314 to 701 and the hold misses on placement parasitics from 719 to 279.
order_chains_by_clock

# Read the SDC again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Read the lane's own insertion delay from its slow view
set view [open $lane_views/cull_lane_ss.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> lane_latency]} {
  error "no max_clock_tree_path in $lane_views/cull_lane_ss.lib"
}
puts "Lane insertion delay at SS: $lane_latency ps"

# Route the clock nets and extract them
# Arrivals are measured on global routes of the clock nets, because the
# first layout, balanced on an estimate, arrived 300 to 400 ps later once
# routed.
# The nets are handed over as database objects, because set_nets_to_route
# finds no net whose name holds an escaped bracket. The router is called
# once: a second call in the same session stopped with GRT-0226. Padding
# buffers stand on their group root, so their short nets are left unrouted.
proc route_clock_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      grt::add_net_to_route $net
      incr count
    }
  }
  puts "Global route of $count clock nets"
  global_route -allow_congestion
}

# Measure a group's mean arrival at SS
proc group_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival at [lindex $pins 0]"
  }
  return [expr {$total / $count}]
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Put one padding buffer ahead of a group root, or take the last one out
proc pad_group {group index} {
  global pad_cell group_root
  set root $group_root($group)
  set input [$root findITerm A]
  set source [$input getNet]
  lassign [$root getLocation] x y
  set name clock_pad_${group}_$index
  set net [add_buffer $name $pad_cell $source [to_um $x] [to_um $y]]
  $input disconnect
  $input connect $net
}

proc unpad_group {group index} {
  global group_root
  set block [ord::get_db_block]
  set pad [$block findInst clock_pad_${group}_$index]
  set input [$group_root($group) findITerm A]
  set pad_output [$input getNet]
  set source [[$pad findITerm A] getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_output
}

# Pad each group to its target arrival
# The top's flops go to the latest of two arrivals, both measured before any
# padding: the latest lane pin plus the lane's own insertion delay, and the
# latest flop or gate group of the top. A group that cannot be padded earlier
# then sets the target for the rest, as the farthest clock gates did by 29 to
# 46 ps on the second layout. The ceiling keeps the flops 40 ps under the
# 600 ps insertion limit, and a group past it is reported. The lane pins go
# to the target less the lane's insertion delay. The SRAM clock pins are set
# 90 ps earlier than the flops, because their inputs need 55 ps of hold and
# padding shrinks to about 60% at FF. Each clock gate is judged by the flops
# behind it. A padding buffer is first taken as 20 ps, and later as what the
# group's own pads gave.
set sink_pins [dict create]
dict for {group members} $groups {
  if {[string match gate_* $group]} {
    set members [dict get $gated_sinks $group]
  }
  dict set sink_pins $group [pin_names $members]
}
set sram_advance 90.0
set flop_ceiling 560.0
set pad_count [dict create]
set first_arrival [dict create]
foreach group [dict keys $sink_pins] {
  dict set pad_count $group 0
}
# Steer the trunk's climb onto M7 now that it stands
source $scripts/top_layers.tcl
route_clock_nets

# Upsize the clock drivers whose loads exceed the slew goal
# Slews are read on the global routes of the clock nets at SS. The goal
# leaves 10 ps of the 60 ps clock-path limit to the detailed route.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  if {[repair_clock_slew 50.0 "Slew round $round"] == 0} {
    break
  }
  detailed_placement -max_displacement {150 100}
}

for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -global_routing
  if {$round == 1} {
    set lane_target 0.0
    for {set lane 0} {$lane < 8} {incr lane} {
      set lane_target [expr {max($lane_target, [group_arrival [dict get $sink_pins lane_$lane]])}]
    }
    set flop_target [expr {$lane_target + $lane_latency}]
    dict for {group pins} $sink_pins {
      if {![regexp {^(lane|sram)_} $group]} {
        set flop_target [expr {max($flop_target, [group_arrival $pins])}]
      }
    }
    if {$flop_target > $flop_ceiling} {
      puts [format "Warning: latest top group arrives at %.1f ps, over the %.1f ps ceiling" $flop_target $flop_ceiling]
      set flop_target $flop_ceiling
    }
    set lane_target [expr {$flop_target - $lane_latency}]
    puts [format "Targets: top flops %.1f ps, lane pins %.1f ps" $flop_target $lane_target]
  }
  set changes [dict create]
  dict for {group pins} $sink_pins {
    set arrival [group_arrival $pins]
    if {$round == 1} {
      dict set first_arrival $group $arrival
    }
    set pads [dict get $pad_count $group]
    set stage_delay 20.0
    if {$pads > 0} {
      set stage_delay [expr {max(5.0, ($arrival - [dict get $first_arrival $group]) / $pads)}]
    }
    if {[string match lane_* $group]} {
      set target $lane_target
    } elseif {[string match sram_* $group]} {
      set target [expr {$flop_target - $sram_advance}]
    } else {
      set target $flop_target
    }
    set stages [expr {round(($target - $arrival) / $stage_delay)}]
    set stages [expr {max($stages, -$pads)}]
    puts [format "Round %d: %-15s arrival %6.1f ps, target %6.1f ps, %d pads of %.1f ps, change %d" \
      $round $group $arrival $target $pads $stage_delay $stages]
    dict set changes $group $stages
  }

  set changed 0
  # Change the pads only once every group is measured, because a changed
  # net has no parasitics until the next route.
  dict for {group stages} $changes {
    for {set stage 0} {$stage < $stages} {incr stage} {
      dict incr pad_count $group
      pad_group $group [dict get $pad_count $group]
      incr changed
    }
    for {set stage 0} {$stage > $stages} {incr stage -1} {
      unpad_group $group [dict get $pad_count $group]
      dict incr pad_count $group -1
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement -max_displacement {150 100}
}

# Report the trunk stages and the groups
file mkdir $build/reports
set report [open $build/reports/top_cts_trunk.rpt w]
foreach inst [$block getInsts] {
  if {![string match clock_trunk* [$inst getName]] && ![string match clock_tap* [$inst getName]] && ![string match clock_feed* [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  lassign [$inst getLocation] x y
  puts $report [format "%-28s at %7.1f %7.1f um  arrival %6.1f ps  slew %5.1f ps" [$inst getName] \
    [to_um $x] [to_um $y] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $report
set report [open $build/reports/top_cts_groups.rpt w]
puts $report [format "lane_latency_ps %.1f" $lane_latency]
dict for {group pins} $sink_pins {
  set gate [expr {[dict exists $gate_names $group] ? [dict get $gate_names $group] : ""}]
  puts $report [format "%-15s sinks %5d arrival %6.1f ps pads %d %s" $group [llength $pins] [group_arrival $pins] \
    [dict get $pad_count $group] $gate]
}
close $report
tee -file $build/reports/top_cts_clock.rpt {report_clock_skew -setup}
tee -file $build/reports/top_cts_clock.rpt -append {report_clock_latency}
tee -file $build/reports/top_cts_clock.rpt -append {report_check_types -max_slew -violators}

# Save the tree
# Timing is repaired on global routes of every net in the next stage.
file delete $build/reports/top_cts.rpt
count_instances $build/reports/top_cts.rpt
global_connect
write_db $build/4_cts.odb
