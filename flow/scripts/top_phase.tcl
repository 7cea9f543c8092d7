# Top AXI phase register move on the routed database

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
set step $::env(TOP_PHASE_STEP)
read_db $build/[expr {$step eq "trim" ? "5_6_phase_move" : "5_5_route_fix"}].odb
source $scripts/top_libs.tcl
source $scripts/rename_nets.tcl
source $scripts/top_limits.tcl
source $scripts/trunk_layers.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set fast_table $build/eco/phase_ff.tsv
set slow_table $build/eco/phase_ss.tsv
set changed_list $build/eco/phase_changed.txt
set moved_list $build/eco/phase_moved.txt
set trunk_list $build/eco/trunk_nets.tsv
file mkdir $build/eco

# Read the parasitics
# The first session extracts the routes. After the move, the register's
# nets get placement estimates and every other net keeps its routed
# parasitics.
proc annotate {} {
  upvar #0 touched touched build build scripts scripts changed_list changed_list
  set file [open $changed_list w]
  puts $file [join [dict keys $touched] \n]
  close $file
  puts [exec python3 $scripts/spef_drop_nets.py $build/eco/phase_route.spef $build/eco/phase_unchanged.spef $changed_list]
  estimate_parasitics -placement
  read_spef $build/eco/phase_unchanged.spef
}
set_wire_rc -clock -layer M5
set touched [dict create]
if {$step eq "measure"} {
  rename_clashing_nets
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco/phase_route.spef
  read_spef $build/eco/phase_route.spef
} elseif {$step eq "move"} {
  rename_clashing_nets
  read_spef $build/eco/phase_route.spef
} else {
  set file [open $moved_list]
  foreach name [split [string trim [read $file]] \n] {
    dict set touched $name 1
  }
  close $file
  annotate
}
set ::clock_tree_built 1
read_sdc constraints/tbr_func.sdc
set_propagated_clock [all_clocks]
set register [$block findInst {axi_phase_q$_DFF_P_}]
set data_pin [get_pins {axi_phase_q$_DFF_P_/D}]
set clock_pin [get_pins {axi_phase_q$_DFF_P_/CLK}]

# Check that a clock net is fed from the clock port through buffers only
proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# List the ungated clock leaves within reach of the register
# A leaf drives register clock pins directly. A leaf behind a clock gate
# would pass only the edges that its gate enables.
proc clock_leaves {reach} {
  upvar #0 block block register register dbu dbu
  lassign [$register getLocation] register_x register_y
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]] && $inst ne $register} {
        lappend sinks [$inst getName]/CLK
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    lassign [$driver getLocation] x y
    if {abs($x - $register_x) + abs($y - $register_y) <= $reach * $dbu && [ungated $net]} {
      lappend leaves [list [$net getName] $sinks]
    }
  }
  return $leaves
}

proc arrival {pins property extreme} {
  set values [lmap pin $pins {get_property [get_pins $pin] $property}]
  return [tcl::mathfunc::$extreme {*}$values]
}

# List the hold buffers on the phase input, the register's end first
proc hold_buffers {} {
  set buffers {}
  foreach net [lrange [phase_path_nets] 1 end] {
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    if {[string match hold* $driver]} {
      set buffers [linsert $buffers 0 $driver]
    }
  }
  return $buffers
}

# Measure a buffer's cell delay, the mean of both edges
proc buffer_delay {name min_max} {
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {$delay + ([get_property [get_pins $name/Y] arrival_${min_max}_$edge] \
      - [get_property [get_pins $name/A] arrival_${min_max}_$edge]) / 2.0}]
  }
  return $delay
}

# Take a buffer off the phase input
proc remove_buffer {name} {
  upvar #0 block block touched touched
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  dict set touched [$input_net getName] 1
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  dict unset touched [$output_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set variants {}
foreach size {1 2 3 4} {
  foreach vt {L SL R} {
    lappend variants SDFHx${size}_ASAP7_75t_$vt
  }
}
set reach 80.0

if {$step eq "measure"} {
  # Write the fast corner's figures
  # Hold at the register is checked against the late clock arrival. Each
  # scan flop size is tried in the register's place.
  set file [open $fast_table w]
  puts $file [join [list register [get_property $data_pin slack_min] [get_property $clock_pin arrival_max_rise]] \t]
  foreach name [hold_buffers] {
    puts $file [join [list buffer $name [buffer_delay $name min]] \t]
  }
  set first_master [[$register getMaster] getName]
  foreach variant $variants {
    replace_cell [$register getName] $variant
    puts $file [join [list variant $variant [get_property $data_pin slack_min]] \t]
  }
  replace_cell [$register getName] $first_master
  foreach leaf [clock_leaves $reach] {
    lassign $leaf name sinks
    puts $file [join [list leaf $name [arrival $sinks arrival_max_rise max]] \t]
  }
  close $file
  puts "Phase: fast corner figures written to $fast_table"
  exit
}

# Read the fast corner's figures
set file [open $fast_table]
set fast_leaves [dict create]
set fast_buffers [dict create]
set fast_variants [dict create]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register {lassign $fields - hold clock_late}
    buffer {dict set fast_buffers [lindex $fields 1] [lindex $fields 2]}
    leaf {dict set fast_leaves [lindex $fields 1] [lindex $fields 2]}
    variant {dict set fast_variants [lindex $fields 1] [lindex $fields 2]}
  }
}
close $file

if {$step eq "trim"} {
  # Take hold buffers off while that widens the smaller margin
  # Setup for each count was measured at SS in the move session. Hold is
  # measured here after each buffer, and the next one is expected to cost
  # its own FF delay plus what the last one cost beyond its own. The margins
  # are compared as they are, not weighted, since the routed wire to the
  # moved register will differ from its estimate by about as much at both
  # corners, and no later stage can mend this path's hold.
  set file [open $slow_table]
  set slow_setup [dict create]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] - count value
    dict set slow_setup $count $value
  }
  close $file
  set buffers [hold_buffers]
  set count 0
  set hold [get_property $data_pin slack_min]
  set error 0.0
  while {$count < [llength $buffers]} {
    set name [lindex $buffers $count]
    set next_setup [dict get $slow_setup [expr {$count + 1}]]
    set own_hold [expr {$hold - [dict get $fast_buffers $name]}]
    set next_hold [expr {$own_hold - $error}]
    if {min($next_setup, $next_hold) <= min([dict get $slow_setup $count], $hold)} {
      break
    }
    remove_buffer $name
    annotate
    incr count
    set hold_now [get_property $data_pin slack_min]
    set error [expr {max(0.0, $own_hold - $hold_now)}]
    set hold $hold_now
    puts [format "Phase: %s taken off, setup %.2f ps at SS, hold %.2f ps at FF" $name $next_setup $hold]
  }
  puts [format "Phase: %d hold buffers taken off, setup %.2f ps expected at SS, hold %.2f ps at FF" \
    $count [dict get $slow_setup $count] $hold]

  # Route every net globally
  # The detailed wires are all cleared in the next stage, which routes the
  # listed trunk nets on their new guides.
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $scripts/top_layers.tcl
  global_route
  lay_trunk_nets $trunk_list
  report_checks -path_delay min -through $data_pin -format full_clock_expanded -digits 2
  write_db $build/5_6_phase.odb
  exit
}

# List the trunk nets over the slew limit on the routed extraction
# The trim session lays them on M6 and M7 after its global route. The
# global router laid the column 2 tap's branch on M4, and its split buffers
# read 78.8 ps at SS on the ECO route and 73.4 ps on the eighth layout.
list_slow_clock_drivers constraints/tbr_func.sdc $trunk_list

# Weigh setup at SS against hold at FF
# Each ps of hold costs about the ratio of the buffers' SS and FF delays in
# setup, so a choice is judged by setup plus that many times hold.
set setup [get_property $data_pin slack_max]
set clock_early [get_property $clock_pin arrival_min_rise]
set slow_total 0.0
set fast_total 0.0
foreach name [hold_buffers] {
  set slow_total [expr {$slow_total + [buffer_delay $name max]}]
  set fast_total [expr {$fast_total + [dict get $fast_buffers $name]}]
}
set ratio [expr {$slow_total / $fast_total}]
puts [format "Phase: setup %.2f ps at SS, hold %.2f ps at FF, buffer delay ratio %.2f" $setup $hold $ratio]

# Choose the register's size
set best_variant [[$register getMaster] getName]
set best_setup $setup
set best_hold $hold
foreach variant $variants {
  replace_cell [$register getName] $variant
  set variant_setup [get_property $data_pin slack_max]
  set variant_hold [dict get $fast_variants $variant]
  if {$variant_setup + $ratio * $variant_hold > $best_setup + $ratio * $best_hold} {
    set best_variant $variant
    set best_setup $variant_setup
    set best_hold $variant_hold
  }
}
replace_cell [$register getName] $best_variant
puts [format "Phase: %s, setup %.2f ps, hold %.2f ps" $best_variant $best_setup $best_hold]
set setup $best_setup
set hold $best_hold

# Choose the leaf
# The register moves beside the leaf's flops, so that its clock wire stays
# short. On the seventh layout a clock pin hung on a leaf 117 um away read
# 112.85 ps of slew, against the 60 ps limit.
set best ""
set best_weight [expr {$setup + $ratio * $hold}]
foreach leaf [clock_leaves $reach] {
  lassign $leaf name sinks
  if {![dict exists $fast_leaves $name] || [llength $sinks] > 24} {
    continue
  }
  set leaf_setup [expr {$setup + [arrival $sinks arrival_min_rise min] - $clock_early}]
  set leaf_hold [expr {$hold - ([dict get $fast_leaves $name] - $clock_late)}]
  set weight [expr {$leaf_setup + $ratio * $leaf_hold}]
  puts [format "Phase: leaf %s, %d flops, setup %.2f ps, hold %.2f ps" $name [llength $sinks] $leaf_setup $leaf_hold]
  if {$weight > $best_weight + 2.0} {
    set best [list $name $sinks $leaf_setup $leaf_hold]
    set best_weight $weight
  }
}

# Move the register beside the leaf's flops
# It takes the place of the flop nearest their centroid, and legalization
# finds it the closest free site.
foreach iterm [$register getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
  }
}
if {$best ne ""} {
  lassign $best leaf_name sinks setup hold
  puts [format "Phase: register to leaf %s, expected setup %.2f ps, hold %.2f ps" $leaf_name $setup $hold]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$block findInst [file dirname $sink]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  set nearest ""
  foreach sink $sinks {
    set inst [$block findInst [file dirname $sink]]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set clock_iterm [$register findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect [$block findNet $leaf_name]
  dict set touched $leaf_name 1
  $register setLocation {*}[$nearest getLocation]
}

# Legalize the register alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $register && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [$register getLocation] x y
puts [format "Phase: register at %.2f %.2f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
annotate
write_db $build/5_6_phase_move.odb
file copy -force $changed_list $moved_list

# Measure setup with each count of hold buffers taken off
# The FF session takes the count that leaves the wider smaller margin.
set file [open $slow_table w]
set count 0
puts $file [join [list setup $count [get_property $data_pin slack_max]] \t]
foreach name [hold_buffers] {
  remove_buffer $name
  annotate
  incr count
  puts $file [join [list setup $count [get_property $data_pin slack_max]] \t]
  puts [format "Phase: %d buffers off, setup %.2f ps at SS" $count [get_property $data_pin slack_max]]
}
close $file
