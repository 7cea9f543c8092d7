# Top route repair on the routed database

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/5_5_hold_shift_ff.odb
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

# Count the nets that the hold steps left without wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Route repair: $unrouted nets without wires"

# Take the global routes that the detailed route follows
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
puts "Route repair: [llength $far_loads] register clock pins over $reach um from their driver"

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
  puts [format "Route repair: %s, %.1f um from %s, behind %d repeaters" \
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
    error "the repeaters moved $name"
  }
}

global_route -end_incremental

# Route every net again from its global route
# A detailed route that kept the other wires and routed only the hold
# steps' 302 nets stopped with checkConnectivity breaks on 1,797 nets and a
# segmentation fault at the start of its first pass. Every net is routed
# from the global routes instead, as the ECO route does. With nothing to
# mend the route is kept. After eight
# passes the route of commit d807012 kept one M6 spacing on
# clock_root_gate_23_net for its last two, and clearing that net's wires
# and routing it alone stopped in the second pass with DRT-1231 (a scan
# enable pin with no access point). Passes after the eighth take about 20 s
# each with few violations left, so the route gets up to 20.
if {$unrouted > 0 || $violations > 0 || [llength $far_loads] > 0} {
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
