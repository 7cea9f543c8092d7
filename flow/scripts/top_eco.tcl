# Top ECO on the routed database

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
set step $::env(TOP_ECO_STEP)
read_db $build/$::env(TOP_ECO_IN).odb
source $scripts/top_libs.tcl
source $scripts/stage_report.tcl
source $scripts/rename_nets.tcl
source $scripts/clock_slew.tcl
source $scripts/top_limits.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
# Let the repair size the scan flops
# On the sixth layout the FIFO head's valid register (SDFHx1) took 104 ps
# from its clock to a 98 ps slew at the start of a path that missed by
# 58.7 ps. SDFL cells stay out, since their scan enable is inverted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
source $scripts/top_layers.tcl
set block [ord::get_db_block]
set report $build/reports/top_eco_${step}_${mode}_[string tolower $corner]
file mkdir $build/eco

# Extract the routes
# Nets that share an instance's name are renamed first, because the SPEF
# reader takes their nodes for instance pins and leaves them unannotated
# (the clock trunk and the scan enable tree among them).
rename_clashing_nets
# Timing on the parasitics that extract_parasitics leaves in the session is
# wrong for this design (see top_final.tcl), so the SPEF is written and read
# back. Each corner is repaired in a session of its own: with both loaded,
# the AXI clock behind its gate took the slow latency at FF, and 125 ps hold
# misses into the AXI registers appeared that sign-off does not see.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set route_spef $build/eco/route_${step}_${mode}_$corner.spef
write_spef $route_spef

# Route the nets that an earlier session changed, then read the parasitics
# Nets with detailed wires keep them. Loading the saved global routes with
# estimate_parasitics -global_routing instead stopped with map::at in the
# seventh layout's second session. Changed nets get placement estimates
# until they are routed again.
global_route
global_route -start_incremental
estimate_parasitics -placement
read_spef $route_spef

# Read the constraints on the routed parasitics
# The SDC takes the register nearest the mean clock arrival as its budget
# reference when it is read, and sign-off reads it after its SPEF, so the
# session does the same.
set ::clock_tree_built 1
if {$mode eq "shift"} {
  # Pass the clock through every gate in shift
  # The library conditions the ICG's clock arc on ENA or SE, and with SE held
  # high by test_mode OpenSTA passed no edge through the gates, so the gated
  # registers went untimed and the budget reference moved: a session on the
  # sixth layout read +0.9 ps of hold at the AXI inputs at FF where sign-off,
  # which times the arc without the condition, read -10.3 ps. With SE held
  # low instead, the same session read sign-off's reference and its -10.3 ps.
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [$inst getName]/SE]
    }
  }
}
read_sdc constraints/tbr_$mode.sdc
set_propagated_clock [all_clocks]
report_stage ${report}_before.rpt

# Note each net's pins and each cell's place
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc place_of {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Find the nets whose pins or cells changed
# With sizes set, a net whose cells were only resized counts as changed too.
proc changed_nets {sizes pins_before place_before} {
  set changed_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $place_before $inst_name]} {
        set changed 1
        break
      }
      set before [dict get $place_before $inst_name]
      set now [place_of [$iterm getInst]]
      if {$sizes} {
        set changed [expr {$before ne $now}]
      } else {
        set changed [expr {[lrange $before 0 1] ne [lrange $now 0 1]}]
      }
    }
    if {$changed} {
      lappend changed_nets $net
    }
  }
  return $changed_nets
}

# Annotate the unchanged nets from the routed SPEF
# A net whose pins or cells changed keeps its placement estimate. Read back
# from the SPEF, its old tree no longer reaches the new pins (STA-1651).
proc annotate_unchanged {route_spef pins_before place_before} {
  set names [file rootname $route_spef]_changed.txt
  set file [open $names w]
  foreach net [changed_nets 0 $pins_before $place_before] {
    puts $file [$net getName]
  }
  close $file
  set unchanged [file rootname $route_spef]_unchanged.spef
  puts [exec python3 [file join [file dirname [info script]] spef_drop_nets.py] $route_spef $unchanged $names]
  estimate_parasitics -placement
  read_spef $unchanged
}

# Find the register clock pins below a clock net
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance the clock groups and repair setup in the functional mode at SS
if {$step eq "balance"} {
  # Repair the clock drivers on the routed parasitics
  # The earlier stages read slew on global routes. The goal leaves 5 ps of
  # the 60 ps clock-path limit to the second detailed route.
  repair_clock_slew 55.0 "ECO clock slew"
  annotate_unchanged $route_spef $pins_before $place_before

  # Measure each clock group on the routed parasitics at SS
  # The clock stage balanced the groups on global routes of the clock nets,
  # where the padding buffers' nets were not yet routed. Routed, the top's
  # flops arrived 538.8 to 625.1 ps flat at SS and the lanes' flops up to
  # 621.1 ps, against the 600 ps insertion limit. A lane counts at its pin
  # plus its own insertion delay from the slow view.
  set view [open $lane_views/cull_lane_ss.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> lane_latency]} {
    error "no max_clock_tree_path in $lane_views/cull_lane_ss.lib"
  }
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_root_(.+)$} [$inst getName] -> group]} {
      continue
    }
    set pads 0
    while {[$block findInst clock_pad_${group}_[expr {$pads + 1}]] ne "NULL"} {
      incr pads
    }
    if {[string match lane_* $group]} {
      set sinks [list [lindex [clock_sinks [[$inst findITerm Y] getNet]] 0]]
      set arrival [expr {[mean_arrival $sinks] + $lane_latency}]
    } else {
      set arrival [mean_arrival [clock_sinks [[$inst findITerm Y] getNet]]]
    }
    set pad_delay 0.0
    if {$pads > 0} {
      set first [get_property [get_pins clock_pad_${group}_1/A] arrival_max_rise]
      set last [get_property [get_pins clock_root_$group/A] arrival_max_rise]
      set pad_delay [expr {($last - $first) / $pads}]
    }
    dict set groups $group [list $arrival $pads $pad_delay]
  }

  # Take padding off the late groups and pad the early ones
  # The flops' target is the latest arrival that a group reaches with all its
  # padding taken off, so no group is asked to arrive earlier than it can,
  # under the clock stage's ceiling of 560 ps. A group still late with no
  # padding left adds to the skew. On the fifth layout one clock gate set the
  # target at 574.2 ps, which would have padded the lanes to about 590 ps
  # against the 600 ps insertion limit. The SRAM clock pins stay 90 ps ahead
  # of the target, as in the clock stage. A group that arrives more than half
  # a padding step early gets padding buffers ahead of its root, taken as
  # 20 ps each where it has none to measure.
  set sram_advance 90.0
  set flop_ceiling 560.0
  set target 0.0
  dict for {group figures} $groups {
    lassign $figures arrival pads pad_delay
    if {![string match sram_* $group]} {
      set target [expr {max($target, $arrival - $pads * $pad_delay)}]
    }
  }
  if {$target > $flop_ceiling} {
    puts [format "ECO: latest group without padding arrives at %.1f ps, over the %.1f ps ceiling" $target $flop_ceiling]
    set target $flop_ceiling
  }
  puts [format "ECO clock target: flops %.1f ps, SRAM clock pins %.1f ps" $target [expr {$target - $sram_advance}]]
  set pad_cell BUFx2_ASAP7_75t_L
  set removed 0
  set added 0
  dict for {group figures} $groups {
    lassign $figures arrival pads pad_delay
    set goal [expr {[string match sram_* $group] ? $target - $sram_advance : $target}]
    set count 0
    if {$pads > 0} {
      set count [expr {min($pads, max(0, round(($arrival - $goal) / $pad_delay)))}]
    }
    set pad_step [expr {$pads > 0 ? $pad_delay : 20.0}]
    set extra [expr {max(0, round(($goal - $arrival) / $pad_step))}]
    puts [format "ECO clock group %-20s arrival %6.1f ps, %2d pads of %4.1f ps, goal %6.1f ps, remove %d, add %d" \
      $group $arrival $pads $pad_delay $goal $count $extra]
    set root [$block findInst clock_root_$group]
    for {set index [expr {$pads + 1}]} {$index <= $pads + $extra} {incr index} {
      set input [$root findITerm A]
      set source [$input getNet]
      set name clock_pad_${group}_$index
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] $name]
      set pad_output [odb::dbNet_create $block $name]
      $pad_output setSigType CLOCK
      [$pad findITerm A] connect $source
      [$pad findITerm Y] connect $pad_output
      $input disconnect
      $input connect $pad_output
      $pad setLocation {*}[$root getLocation]
      $pad setPlacementStatus PLACED
      incr added
    }
    for {set index $pads} {$index > $pads - $count} {incr index -1} {
      set pad [$block findInst clock_pad_${group}_$index]
      set input [$root findITerm A]
      set pad_output [$input getNet]
      set source [[$pad findITerm A] getNet]
      $input disconnect
      $input connect $source
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_output
      incr removed
    }
  }
  puts "ECO: removed $removed padding buffers, added $added"

  # Give the changed nets placement estimates
  # The padding changes went past the repair commands' own bookkeeping,
  # which then stops with EST-0104 until parasitics are estimated again.
  annotate_unchanged $route_spef $pins_before $place_before

  # Repair slew and setup
  # With a 10% slew margin here, the sixth layout kept a fan-out register
  # whose output read 317 ps at its pin and 323.2 ps at its far load after
  # the second route, against the 320 ps limit.
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal

  # Time the repair on the routed parasitics again
  # repair_timing times the nets that it touched on its own estimates. On
  # the seventh layout it ended at +7.0 ps, and the same design read -20.3 ps
  # with the unchanged nets from the SPEF, so the steps below start there.
  annotate_unchanged $route_spef $pins_before $place_before
  report_worst_slack -max

  # Delay the capture clock of the setup misses that remain
  # On the fifth layout repair_timing left 16 misses of up to 14.2 ps from
  # the FIFO heads into the merge's key register, about 800 ps of logic,
  # whose clock arrived 34 ps before the heads' clock. A missing register
  # gets buffers on its clock pin, one chain per leaf net for the registers
  # that share it, for as much of the miss as its own outputs (less 25 ps)
  # and its input hold (less 10 ps) can take. The fast corner's hold is
  # repaired in the next session.
  set misses {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend misses [list $pin $inst CLK ""]
    }
  }

  # Add the SRAM read enables
  # On the sixth layout the one-cycle select from a FIFO head's valid
  # register into the read enables of other FIFOs' macros missed by up to
  # 15.9 ps, since the macro clocks lead the flops by 90 ps for the macros'
  # input hold. The read data's setup had over 300 ps. Each macro's rclk and
  # wclk hang on a leaf buffer of their own, and the delay goes ahead of that
  # buffer, so the write port's inputs lose the same hold as the read port's.
  # A buffer on the rclk pin itself left a net that the next session's
  # estimate_parasitics -global_routing stopped on (map::at).
  foreach inst [$block getInsts] {
    set read_clock [$inst findITerm rclk]
    if {![[$inst getMaster] isBlock] || $read_clock eq "NULL"} {
      continue
    }
    set leaf_buffer ""
    foreach iterm [[$read_clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      } elseif {[$iterm getInst] ne $inst} {
        set leaf_buffer ""
        break
      }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      puts "ECO skew: [$inst getName] has no leaf buffer of its own"
      continue
    }
    foreach pin [get_pins -quiet [$inst getName]/r*_in*] {
      lappend misses [list $pin $leaf_buffer A [$inst getName]]
    }
  }
  set skew_cell BUFx2_ASAP7_75t_L
  set skew_step 20.0
  set leaves [dict create]
  set skew_need [dict create]
  set skew_room [dict create]
  set leaf_nets [dict create]
  foreach miss $misses {
    lassign $miss pin inst clock_name macro
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= 0.0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set need [expr {-$slack + 3.0}]
    set room 1e9
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_slack [get_property $output slack_max]
      if {[string is double -strict $output_slack]} {
        set room [expr {min($room, $output_slack)}]
      }
    }
    set hold [get_property $pin slack_min]
    if {$macro ne ""} {
      foreach input [get_pins $macro/*_in*] {
        set hold [expr {min($hold, [get_property $input slack_min])}]
      }
    }
    set usable [expr {min($room - 25.0, $hold - 10.0)}]
    if {$usable < $skew_step / 2} {
      puts [format "ECO skew: %s misses by %.1f ps, outputs %.1f ps, hold %.1f ps, left alone" [get_full_name $pin] $slack $room $hold]
      continue
    }
    set clock_pin [$inst findITerm $clock_name]
    set leaf [[$clock_pin getNet] getName]
    dict set leaf_nets $leaf [$clock_pin getNet]
    if {![dict exists $leaves $leaf] || [lsearch -exact [dict get $leaves $leaf] $clock_pin] < 0} {
      dict lappend leaves $leaf $clock_pin
    }
    if {![dict exists $skew_need $leaf] || [dict get $skew_need $leaf] < $need} {
      dict set skew_need $leaf $need
    }
    if {![dict exists $skew_room $leaf] || [dict get $skew_room $leaf] > $usable} {
      dict set skew_room $leaf $usable
    }
  }
  set skew_buffers 0
  dict for {leaf clock_pins} $leaves {
    set delay [expr {min([dict get $skew_need $leaf], [dict get $skew_room $leaf])}]
    set stages [expr {max(1, int(round($delay / $skew_step)))}]
    set x 0
    set y 0
    foreach iterm $clock_pins {
      lassign [$iterm getAvgXY] - pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $clock_pins]}]
    set y [expr {$y / [llength $clock_pins]}]
    set source [dict get $leaf_nets $leaf]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set index [incr skew_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_cell] clock_skew_$index]
      set net [odb::dbNet_create $block clock_skew_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $net
    }
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $source
    }
    puts [format "ECO skew: %d clock pins on %s delayed by %d buffers" [llength $clock_pins] $leaf $stages]
  }
  annotate_unchanged $route_spef $pins_before $place_before
  report_worst_slack -max
}

# Repair hold
# The balance step repairs hold at SS on placement estimates of the nets it
# changed. The hold steps after the ECO route repair each mode at FF on the
# routed parasitics of every net, because the routed padding moved capture
# clocks by up to 111.5 ps from their estimates (ten misses of 42.7 ps at FF
# on the trunk-and-taps layout).
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Legalize the new and resized cells only
# The rest are locked, so that their global routes stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place_before $name] && [dict get $place_before $name] eq [place_of $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every changed net
# A net whose pins changed, or whose cells moved or were resized, gets a new
# global route.
set changed_nets [changed_nets 1 $pins_before $place_before]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed_nets] nets to route again"
global_route -end_incremental

# Report and save
# After the balance step every net is routed again in detail, and after the
# hold steps the nets without wires.
report_stage ${report}.rpt
file delete ${report}_count.rpt
count_instances ${report}_count.rpt
write_db $build/$::env(TOP_ECO_OUT).odb
