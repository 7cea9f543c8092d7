# Clock driver slew repair

set clock_buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc next_clock_size {master} {
  global clock_buffer_sizes clock_gate_sizes
  if {![regexp {^(BUFx[0-9]+f?|ICGx[0-9a-zA-Z]+)_(ASAP7_75t_(L|R|SL))$} $master -> size suffix]} {
    return ""
  }
  foreach sizes [list $clock_buffer_sizes $clock_gate_sizes] {
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
      return [lindex $sizes [expr {$index + 1}]]_$suffix
    }
  }
  return ""
}

# Hand the far half of a buffer's loads to a copy
# The copy shares the buffer's input net, so both halves keep one arrival.
# It stands halfway to the far loads, since the input net grows by as much
# as the output net loses. A tap's copy stands beside the tap: copies at the
# far loads of the head tap stretched the trunk net that feeds it by 84 um,
# and its driver then read 137.8 ps on the full global route.
proc split_clock_driver {inst} {
  set block [ord::get_db_block]
  set output_net [[$inst findITerm Y] getNet]
  set loads [clock_loads $output_net]
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set far [lmap pair [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $pair 1}]
  set x 0
  set y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }

  # Take the first free copy name, since earlier stages made copies too
  set index 1
  while {[$block findInst [$inst getName]_split_$index] ne "NULL"} {
    incr index
  }
  set name [$inst getName]_split_$index
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  if {[$output_net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$output_net getNonDefaultRule]
  }
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  lassign [$inst getLocation] driver_x driver_y
  set share [expr {[string match clock_tap_* [$inst getName]] ? 0.0 : 0.5}]
  $copy setLocation [expr {round($driver_x + $share * ($x / [llength $far] - $driver_x))}] \
    [expr {round($driver_y + $share * ($y / [llength $far] - $driver_y))}]
  $copy setPlacementStatus PLACED
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  return 1
}

# Upsize or split each clock driver whose loads see more than the goal
# Slews are read on the parasitics that the session holds. A tree or tap
# buffer that has no larger size left is split. Group roots and padding
# buffers are not split, because the padding would miss the copy, and a
# driver left over the goal is reported. Returns the number of changes.
proc repair_clock_slew {goal label} {
  set db [ord::get_db]
  set upsized 0
  set split 0
  set unfixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/[[$output getMTerm] getName]]]} {
      continue
    }
    set worst 0.0
    foreach load [clock_loads $net] {
      set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst <= $goal} {
      continue
    }
    set larger [next_clock_size $master]
    if {$larger ne ""} {
      $inst swapMaster [$db findMaster $larger]
      incr upsized
    } elseif {[regexp {^(clkbuf_|clock_tap_)} [$inst getName]] && [split_clock_driver $inst]} {
      incr split
    } else {
      lappend unfixed [format "%s (%s) %.1f ps" [$inst getName] $master $worst]
    }
  }
  puts "$label: $upsized clock drivers upsized, $split split, [llength $unfixed] left over $goal ps"
  foreach line $unfixed {
    puts "  over the slew goal: $line"
  }
  return [expr {$upsized + $split}]
}
