# Top placement reports

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/3_place.odb
source $scripts/top_libs.tcl
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# Report area, utilization and slack
puts "Writing $reports/top_place.rpt"
file delete $reports/top_place.rpt
foreach command {
  report_design_area
  report_tns
  report_wns
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $reports/top_place.rpt -append $command
}

# Report slack between registers and macros alone
# Paths from and to ports include the test ports, whose budgets are timed at
# the core period here, so the internal figure is reported on its own.
set worst_path [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] -sort_by_slack]
set internal_wns [get_property [lindex $worst_path 0] slack]
set internal_tns 0.0
set internal_paths [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $internal_paths {
  set internal_tns [expr {$internal_tns + [get_property $path slack]}]
}
set report [open $reports/top_place.rpt a]
puts $report [format "internal_wns_ps %.1f" $internal_wns]
puts $report [format "internal_tns_ps %.1f" $internal_tns]
puts $report [format "internal_violations %d" [llength $internal_paths]]
close $report
puts [format "Register-to-register WNS %.1f ps, TNS %.1f ps over %d endpoints" \
  $internal_wns $internal_tns [llength $internal_paths]]

# Count cells by kind
set instances 0
set slvt 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] != "CORE"} {
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
# Count cells outside the spine band
set outside_logic 0
set outside_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        incr outside_buffers
      } else {
        incr outside_logic
      }
      break
    }
  }
}

set report [open $reports/top_place.rpt a]
puts $report [format "cells_outside_band %d logic, %d buffers and inverters" $outside_logic $outside_buffers]
puts $report [format "placed_instances %d" $instances]
puts $report [format "scan_flops %d" $flops]
puts $report [format "slvt_instances %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $instances}]]
puts $report [format "std_cell_area_um2 %.1f" $cell_area]
puts $report [format "row_utilization %.1f%% (%.0f um2 of rows)" [expr {100.0 * $cell_area / $row_area}] $row_area]
close $report
puts [format "Placed %d instances, %d scan flops, %.1f%% SLVT, %.1f%% of the rows" \
  $instances $flops [expr {100.0 * $slvt / $instances}] [expr {100.0 * $cell_area / $row_area}]]

# Report the worst paths in full
tee -file $reports/top_place_paths.rpt -quiet {
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
}

# Measure depth and distance of the worst paths
# Distance is the Manhattan span from launch to capture pin, and wire is the sum
# of the spans between each driver and the next input on the path.
proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc depth_table {report title paths} {
  set dbu [[ord::get_db_block] getDefUnits]
  puts $report "\n$title"
  puts $report [format "%-8s %-5s %-5s %-9s %-8s %-50s %s" slack_ps cells logic distance wire startpoint endpoint]
  foreach path $paths {
    set cells 0
    set logic 0
    set wire 0
    set previous {}
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set location [pin_location $pin]
      if {$previous != {} && ([get_property $pin is_port] || [get_property $pin direction] == "input")} {
        set wire [expr {$wire + [span $previous $location]}]
      }
      set previous $location
      if {[get_property $pin is_port] || [get_property $pin direction] != "output"} {
        continue
      }
      set instance [get_cells -of_objects $pin]
      if {[get_full_name $instance] eq $launch} {
        continue
      }
      incr cells
      if {![regexp {^(BUF|INV)} [get_property $instance ref_name]]} {
        incr logic
      }
    }
    set distance [span [pin_location $start] [pin_location $end]]
    puts $report [format "%-8.1f %-5d %-5d %-9.1f %-8.1f %-50s %s" [get_property $path slack] $cells $logic \
      [expr {$distance / double($dbu)}] [expr {$wire / double($dbu)}] [get_full_name $start] [get_full_name $end]]
  }
}

puts "Writing $reports/top_place_depth.rpt"
set report [open $reports/top_place_depth.rpt w]
depth_table $report "Worst paths" \
  [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
depth_table $report "Worst register-to-register paths" \
  [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] -group_path_count 40 \
    -endpoint_path_count 1 -sort_by_slack]
foreach unit {u_fanout u_retire u_merge u_filter u_dispatcher u_fifo_0 u_receiver} {
  depth_table $report "Worst register-to-register paths into $unit" \
    [find_timing_paths -path_delay max -from [all_registers] -to [get_cells $unit.*] -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack]
}
close $report

# Save a picture of the placed top
save_image -resolution 0.2 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  $reports/top_place.png
