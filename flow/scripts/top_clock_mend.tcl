# Top clock leaf repeaters on the routed database

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/5_7_route_mend.odb
source $scripts/top_libs.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $scripts/top_layers.tcl

# Take the global routes that the detailed routes follow
global_route
global_route -start_incremental

# Find register clock pins far from their clock driver
# The clock tree put u_retire.g_buffer[0].due_data[66], placed beside its
# clock gate at x 301 um, on a leaf buffer at x 157 um with three registers
# of its own. Its clock pin read 161 ps of slew at SS in signoff, against
# the SDC's 60 ps on clock paths. The next farthest register clock pin is
# 75 um from its driver and within the limit.
set reach 100.0
set spacing 50.0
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
puts "Clock mend: [llength $far_loads] register clock pins over $reach um from their driver"

# Record placements, so that moved cells can be found
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [$inst getLocation]
}

# Put repeaters on a straight line from the driver to each far pin
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set changed_nets {}
foreach far $far_loads {
  lassign $far load driver distance
  set count [expr {int(ceil($distance / $spacing)) - 1}]
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$load getAvgXY] - load_x load_y
  set source [$load getNet]
  lappend changed_nets $source
  for {set index 1} {$index <= $count} {incr index} {
    set name "[[$driver getInst] getName]_repeat_$index"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $net
    set share [expr {double($index) / ($count + 1)}]
    $repeater setLocation [expr {round($driver_x + $share * ($load_x - $driver_x))}] \
      [expr {round($driver_y + $share * ($load_y - $driver_y))}]
    $repeater setPlacementStatus PLACED
    lappend changed_nets $net
    set source $net
  }
  $load disconnect
  $load connect $source
  puts [format "Clock mend: %s, %.1f um from %s, behind %d repeaters" \
    [[$load getInst] getName] $distance [[$driver getInst] getName] $count]
}

# Legalize the repeaters only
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
    error "clock mend moved $name"
  }
}

# Route the changed nets again
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $changed_nets] > 0} {
  detailed_route \
    -output_drc $build/reports/top_5_8_clock_mend_drc.rpt \
    -droute_end_iter 6 \
    -verbose 1
} else {
  file copy -force $build/reports/top_5_7_route_mend_drc.rpt $build/reports/top_5_8_clock_mend_drc.rpt
}

# Count what is left
set report [open $build/reports/top_5_8_clock_mend_drc.rpt]
set left [regexp -all {violation type} [read $report]]
close $report
puts "Clock mend: [llength $changed_nets] nets routed again, $left violations left"
global_connect
write_db $build/5_8_clock_mend.odb
