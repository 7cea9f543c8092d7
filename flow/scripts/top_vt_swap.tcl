# Top threshold-voltage swaps on the routed database

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
source $scripts/top_libs.tcl
source $scripts/stage_report.tcl
source $scripts/rename_nets.tcl
set step $::env(TOP_SWAP_STEP)
set mode [expr {$step eq "time" ? $::env(TOP_MODE) : "func"}]
read_db $build/[dict get {hold 5_6_route_fix setup 5_6_route_fix check 5_9_vt_swap_setup time 5_9_vt_swap} $step].odb
set block [ord::get_db_block]
set report $build/reports/top_vt_swap_$step
if {$step eq "time"} {
  append report _${mode}_[string tolower $::env(TOP_CORNER)]
}
set swap_list $build/eco/vt_swaps.tsv
file mkdir $build/eco

# Extract the routes once
# A swap keeps the cell's footprint and pins, so the routes and their
# parasitics stay valid and the later sessions read the same SPEF. The
# extraction reorders the routed wires in the database, which then streamed
# to a GDS with 26,099 V1 enclosure and 2,232 corner-spacing markers on the
# eighth layout, so the extracting session saves no database, and the SS
# session starts again from the routed database.
rename_clashing_nets
if {$step eq "hold"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco/vt_route.spef
  write_verilog $build/eco/vt_route.v
}
read_spef $build/eco/vt_route.spef
set ::clock_tree_built 1
read_sdc constraints/tbr_$mode.sdc
if {$mode eq "shift"} {
  source $scripts/top_limits.tcl
  time_axi_registers_in_shift
}
set_propagated_clock [all_clocks]

# Time one mode and corner of the swapped design
if {$step eq "time"} {
  report_stage ${report}.rpt
  exit
}
report_stage ${report}_before.rpt

# Find the SLVT twin of a logic cell
# Sequential and clock cells stay as they are, so that no scan shift path
# and no clock arrival changes.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return [$twin getName]
}

# Find the SLVT twin of a slew miss's driver
# Registers are taken here too, since a register that drives a long net
# cannot be resized in place. Clock cells stay as they are.
proc slvt_drive_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  if {[regexp {^(ICG|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return [$twin getName]
}

# Find the registers of a path end and their slower twins
# A register of the same size in a higher threshold voltage has the same
# footprint and a slower clock-to-output and different check times.
proc slower_twins {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(SDF.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return [list $name]
  }
  return [lmap slower [lrange {SL L R} [lsearch {SL L R} $vt] end] {set slower ${base}_ASAP7_75t_$slower}]
}

proc worst_input {name min_max} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set hold_table $build/eco/vt_hold.tsv
if {$step eq "hold"} {
  # List the register swaps that could mend each hold miss at FF
  # Every pairing of the launching and capturing registers of a scan hop
  # that misses hold with their slower twins is timed here at FF, and the
  # SS session picks one.
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    set launch ""
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne $capture && [string match SDF* [[$inst getMaster] getName]]} {
          set launch $inst
        }
      }
    }
    if {$launch ne ""} {
      lappend misses [list [get_full_name [$path_end pin]] $launch $capture]
    }
  }
  set file [open $hold_table w]
  foreach miss $misses {
    lassign $miss end_pin launch capture
    set launch_first [[$launch getMaster] getName]
    set capture_first [[$capture getMaster] getName]
    set capture_masters [slower_twins $capture]
    foreach launch_master [slower_twins $launch] {
      foreach capture_master $capture_masters {
        replace_cell [$launch getName] $launch_master
        replace_cell [$capture getName] $capture_master
        set hold [expr {min([get_property [get_pins $end_pin] slack_min], \
          [worst_input [$launch getName] min], [worst_input [$capture getName] min])}]
        puts $file [join [list $end_pin [$launch getName] $launch_master [$capture getName] $capture_master $hold] \t]
        puts [format "Hold swap: %s with %s and %s, hold %.2f ps" $end_pin $launch_master $capture_master $hold]
      }
    }
    replace_cell [$launch getName] $launch_first
    replace_cell [$capture getName] $capture_first
  }
  close $file
} elseif {$step eq "setup"} {
  # Pick the register swaps for each hold miss
  # The pairing kept is the one whose smaller margin, hold at FF or setup
  # at SS at the two registers' inputs, is largest, among those that meet
  # both.
  set file [open $hold_table]
  set choices [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] end_pin launch launch_master capture capture_master hold
    set launch_first [get_property [get_cells $launch] ref_name]
    set capture_first [get_property [get_cells $capture] ref_name]
    replace_cell $launch $launch_master
    replace_cell $capture $capture_master
    set setup [expr {min([worst_input $launch max], [worst_input $capture max])}]
    replace_cell $launch $launch_first
    replace_cell $capture $capture_first
    set margin [expr {min($hold, $setup)}]
    puts [format "Hold swap: %s with %s and %s, hold %.2f ps, setup %.2f ps" $end_pin $launch_master $capture_master $hold $setup]
    if {$margin >= 0.0 && (![dict exists $choices $end_pin] || $margin > [lindex [dict get $choices $end_pin] 4])} {
      dict set choices $end_pin [list $launch $launch_master $capture $capture_master $margin]
    }
  }
  close $file
  dict for {end_pin choice} $choices {
    lassign $choice launch launch_master capture capture_master margin
    replace_cell $launch $launch_master
    replace_cell $capture $capture_master
    puts [format "Hold swap kept: %s as %s, %s as %s, smaller margin %.2f ps" $launch $launch_master $capture $capture_master $margin]
  }

  # Swap the top cells of each flat setup miss to SLVT
  # The flat session timed the top with both levels' netlists and SPEF.
  set swaps {}
  set file [open $build/eco/vt_flat.tsv]
  set flat_lines [split [string trim [read $file]] \n]
  close $file
  foreach name [lsort -unique [lmap line $flat_lines {lindex [split $line \t] 2}]] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "flat miss cell $name is not in the database"
    }
    set twin [slvt_twin $inst]
    if {$twin ne ""} {
      lappend swaps [list [$inst getName] [[$inst getMaster] getName] $twin]
      replace_cell [$inst getName] $twin
    }
  }
  puts "Swapped [llength $swaps] cells of [llength [lsearch -all -inline -not $flat_lines {}]] flat miss path cells to SLVT"

  # Swap the cells of each setup miss to SLVT
  # The ECO's clock edits are timed on placement estimates, and after the
  # second route the seventh layout missed setup by up to 17.4 ps at 15
  # endpoints. Each round swaps every R and L logic cell on the worst path to
  # each failing endpoint, then times the design again.
  set setup_margin 5.0
  for {set round 1} {$round <= 8} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin]
    set count 0
    foreach path_end $path_ends {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set twin [slvt_twin $inst]
        if {$twin eq ""} {
          continue
        }
        lappend swaps [list [$inst getName] [[$inst getMaster] getName] $twin]
        replace_cell [$inst getName] $twin
        incr count
      }
    }

    # Time the whole design again
    # After replace_cell OpenSTA's kept worst slack can name an endpoint that
    # no longer misses, which once printed -25.87 ps for +2.56 ps.
    sta::arrivals_invalid
    puts [format "Swap round %d: %d endpoints under %.1f ps, %d cells to SLVT, worst slack %.2f ps" \
      $round [llength $path_ends] $setup_margin $count [sta::format_time [sta::worst_slack_cmd max] 2]]
    if {$count == 0} {
      break
    }
  }

  # Swap the drivers of slew misses to SLVT
  # A fan-out scan register's QN can run far enough to its lane's inverter
  # to end over the library's 320 ps. The register's SLVT twin has the same
  # footprint and pins, so the routes stay valid, and the check session
  # takes it back if it costs hold at FF.
  for {set round 1} {$round <= 4} {incr round} {
    with_output_to_variable slew_text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $slew_text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin eq ""} {
        puts "Slew miss at $pin_name, which is a port or is not found"
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [sta::sta_to_db_inst [$driver instance]]
      }
    }
    set count 0
    foreach inst [lsort -unique $drivers] {
      set twin [slvt_drive_twin $inst]
      if {$twin eq ""} {
        puts "Slew miss driven by [$inst getName] ([[$inst getMaster] getName]), which has no SLVT twin"
        continue
      }
      lappend swaps [list [$inst getName] [[$inst getMaster] getName] $twin]
      replace_cell [$inst getName] $twin
      puts "Slew swap: [$inst getName] to $twin"
      incr count
    }
    sta::arrivals_invalid
    puts "Slew round $round: [llength [lsort -unique $drivers]] drivers of slew misses, $count cells to SLVT"
    if {$count == 0} {
      break
    }
  }

  set file [open $swap_list w]
  foreach swap $swaps {
    puts $file [join $swap \t]
  }
  close $file
  puts "Swapped [llength $swaps] cells to SLVT"
} else {
  # Undo the swaps that cost hold at FF
  # A swap is taken back when a path through the cell's output has less than
  # the margin, since the SS session could not see the fast corner.
  set hold_margin 3.0
  set file [open $swap_list]
  set swaps [split [string trim [read $file]] \n]
  close $file
  if {[llength $swaps] == 0} {
    error "no swaps listed in $swap_list"
  }
  set reverted 0
  foreach swap $swaps {
    lassign [split $swap \t] name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $after} {
      error "swap $name to $after is not in the database"
    }
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    if {$worst < $hold_margin} {
      replace_cell $name $before
      puts [format "Swap of %s taken back: hold %.2f ps at FF" $name $worst]
      incr reverted
    }
  }
  puts "Kept [expr {[llength $swaps] - $reverted}] of [llength $swaps] swaps"
}

# Report and save
sta::arrivals_invalid
report_stage ${report}.rpt
if {$step ne "hold"} {
  write_db $build/[expr {$step eq "setup" ? "5_9_vt_swap_setup" : "5_9_vt_swap"}].odb
}
