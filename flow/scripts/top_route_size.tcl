# Top clock driver sizing and slew repair on the ECO route

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/5_5_hold_shift_ff.odb
source $scripts/top_libs.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
source $scripts/top_layers.tcl
source $scripts/top_limits.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7_75t_*}

# Read the ECO route's parasitics at SS
# Nets that share an instance's name are renamed first, because the SPEF
# reader takes their nodes for instance pins. Timing on the parasitics that
# extract_parasitics leaves in the session is wrong for this design (see
# top_final.tcl), so the SPEF is written and read back. The hold steps'
# new nets take placement estimates.
source $scripts/rename_nets.tcl
rename_clashing_nets
file mkdir $build/eco
set route_spef $build/eco/route_fix.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $route_spef

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Find the clock buffers and gates and their worst load slew
proc clock_driver_slews {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || ![sta::is_clock [pin_of $output]]} {
      continue
    }
    set worst 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [pin_of $load] slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    lappend drivers [list $inst $output $worst]
  }
  return $drivers
}

# Upsize the clock drivers over the goal where they stand
# The ECO stage repairs clock slew to 55 ps on the first detailed route, but
# the ECO route and this stage route every net again. A driver here only
# takes a larger size in place, so that its net keeps the ECO route's
# parasitics, each round is timed on them, and no gated group moves in the
# tree. The goal leaves 8 ps of the SDC's 60 ps to the new route.
set slew_goal 52.0
set route_fix_sizes {
  {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
proc larger_clock_size {master} {
  global route_fix_sizes
  if {![regexp {^(BUFx[0-9]+f?|ICGx[0-9a-zA-Z]+)_(ASAP7_75t_(L|R|SL))$} $master -> size suffix]} {
    return ""
  }
  foreach sizes $route_fix_sizes {
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
      return [lindex $sizes [expr {$index + 1}]]_$suffix
    }
  }
  return ""
}

set slew_before [dict create]
set arrival_before [dict create]
foreach driver [clock_driver_slews] {
  lassign $driver inst output worst
  dict set slew_before [$inst getName] $worst
  dict set arrival_before [$inst getName] [get_property [pin_of $output] arrival_max_rise]
}
set resized [dict create]
set resize_place [dict create]
foreach inst [$block getInsts] {
  dict set resize_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
for {set round 1} {$round <= 4} {incr round} {
  set changes 0
  foreach driver [clock_driver_slews] {
    lassign $driver inst output worst
    set master [[$inst getMaster] getName]
    set larger [larger_clock_size $master]
    if {$worst <= $slew_goal || $larger eq ""} {
      continue
    }
    if {![dict exists $resized [$inst getName]]} {
      dict set resized [$inst getName] $master
    }
    set larger_master [[ord::get_db] findMaster $larger]
    if {$larger_master eq "NULL"} {
      error "no master $larger"
    }
    $inst swapMaster $larger_master
    incr changes
  }
  puts "Route repair: clock slew round $round, $changes drivers upsized"
  if {$changes == 0} {
    break
  }
}

# List the drivers still over the goal
# Their nets are laid on M6 and M7 at the trunk's width below.
set high_nets {}
foreach driver [clock_driver_slews] {
  lassign $driver inst output worst
  set name [$inst getName]
  set arrival [get_property [pin_of $output] arrival_max_rise]
  if {[dict exists $resized $name]} {
    puts [format "Route repair: %s from %s to %s, load slew %.1f to %.1f ps, output arrival %+.1f ps" \
      $name [dict get $resized $name] [[$inst getMaster] getName] [dict get $slew_before $name] $worst \
      [expr {$arrival - [dict get $arrival_before $name]}]]
  }
  if {$worst > $slew_goal} {
    lappend high_nets [$output getNet]
    puts [format "Route repair: %s (%s) drives %s at %.1f ps, to be laid on M6 and M7" \
      $name [[$inst getMaster] getName] [[$output getNet] getName] $worst]
  }
}
puts "Route repair: [dict size $resized] clock drivers upsized, [llength $high_nets] nets to lay on M6 and M7"

# Legalize the upsized drivers only
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal 1
if {[dict size $resized] > 0 && [catch {detailed_placement -max_displacement {20 10}} message]} {
  set legal 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the sizes back if the upsized drivers find no room
# Their nets are then laid on M6 and M7 with the old sizes.
if {!$legal} {
  puts "Route repair: the upsized drivers could not be legalized ($message), so they keep their sizes"
  dict for {name master} $resized {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient [lindex [dict get $resize_place $name] 2]
    $inst setLocation {*}[lrange [dict get $resize_place $name] 0 1]
  }
  foreach driver [clock_driver_slews] {
    lassign $driver inst output worst
    set net [$output getNet]
    if {$worst > $slew_goal && [lsearch -exact $high_nets $net] < 0} {
      lappend high_nets $net
    }
  }
  set resized [dict create]
}
check_placement -verbose

# Read the parasitics again after the legalization
# The nets keep their pins, so the ECO route's extraction still holds, but
# repair_design stops with EST-0104 until they are read again.
estimate_parasitics -placement
read_spef $route_spef

# Repeat the signal nets whose loads read over the slew goal
# The ECO stage repairs slew on placement estimates of the nets that it
# buffers, and every net is routed twice more after it, so a long net can
# leave it over the library's 320 ps. Here only the nets over the goal on
# the ECO route's extraction may be buffered, with repeaters at least every
# 60 um, whatever the estimates say. The goal leaves 40 ps of the limit to
# the last route.
set signal_goal 280
set_max_transition $signal_goal [current_design]
with_output_to_variable slew_text {report_check_types -max_slew -violators}
set slow_nets {}
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq "" || [sta::is_clock $pin]} {
    continue
  }
  lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
}
set slow_nets [lsort -unique $slow_nets]
puts "Route repair: [llength $slow_nets] signal nets with loads over $signal_goal ps"
foreach name $slow_nets {
  puts "Route repair: $name to be repeated"
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc place_of {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
if {[llength $slow_nets] > 0} {
  set kept {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [lsearch -exact -sorted $slow_nets [$net getName]] < 0} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 60
  foreach net $kept {
    $net setDoNotTouch 0
  }
}

# Legalize the new and resized cells only
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $place_before $name] || [dict get $place_before $name] ne [place_of $inst]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Route repair: repeaters added or resized $changed cells"
if {$changed > 0} {
  detailed_placement -max_displacement {20 10}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Save the sizes and the nets to lay on M6 and M7 for the route session
set file [open $build/eco/route_fix_resized.txt w]
dict for {name master} $resized {
  puts $file $name
}
close $file
set file [open $build/eco/route_fix_high_nets.txt w]
foreach net $high_nets {
  puts $file [$net getName]
}
close $file
write_db $build/5_6_size.odb
