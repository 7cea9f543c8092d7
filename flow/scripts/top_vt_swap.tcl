# Top threshold-voltage swaps on the routed database

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
source $scripts/top_libs.tcl
source $scripts/stage_report.tcl
source $scripts/rename_nets.tcl
set block_file [expr {$corner eq "SS" ? "5_8_phase_route_fix" : "5_9_vt_swap_ss"}]
read_db $build/$block_file.odb
set block [ord::get_db_block]
set report $build/reports/top_vt_swap_[string tolower $corner]
set swap_list $build/eco/vt_swaps.tsv
file mkdir $build/eco

# Extract the routes once
# A swap keeps the cell's footprint and pins, so the routes and their
# parasitics stay valid and the FF session reads the same SPEF.
if {$corner eq "SS"} {
  rename_clashing_nets
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco/vt_route.spef
}
read_spef $build/eco/vt_route.spef
set ::clock_tree_built 1
read_sdc constraints/tbr_func.sdc
set_propagated_clock [all_clocks]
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

if {$corner eq "SS"} {
  # Swap the cells of each setup miss to SLVT
  # The ECO's clock edits are timed on placement estimates, and after the
  # second route the seventh layout missed setup by up to 17.4 ps at 15
  # endpoints. Each round swaps every R and L logic cell on the worst path to
  # each failing endpoint, then times the design again.
  set setup_margin 5.0
  set swaps {}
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
    puts [format "Swap round %d: %d endpoints under %.1f ps, %d cells to SLVT, worst slack %.2f ps" \
      $round [llength $path_ends] $setup_margin $count [sta::format_time [sta::worst_slack_cmd max] 2]]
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
report_stage ${report}.rpt
write_db $build/[expr {$corner eq "SS" ? "5_9_vt_swap_ss" : "5_9_vt_swap"}].odb
