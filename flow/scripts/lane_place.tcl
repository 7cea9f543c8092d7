# Cull lane placement

set build $::env(LANE_BUILD)
set scripts [file dirname [info script]]
source $scripts/load_libraries.tcl
source $scripts/scan_stitch.tcl
read_db $build/3_scan.odb
read_sdc $::env(LANE_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Remove synthesis buffers and spread tie cells
remove_buffers

# Buffer every port
# A buffer at each port gives the top a fixed load and drive at the lane's
# edge, whatever logic lies behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Size the output buffers for the top's loads
# constraints/cull_lane_loads.sdc gives up to 17.8 fF on res_data and
# 20.4 fF on tri_ready, behind up to 3.2 kohm of top wire. Into those loads
# BUFx4f gives 56 and 64 ps of slew at SS, so res_data takes BUFx6f (40 ps)
# and tri_ready BUFx12f (27 ps). res_valid sees 9.2 fF and keeps BUFx4f.
foreach {ports cell} {{res_data[*]} BUFx6f_ASAP7_75t_L tri_ready BUFx12f_ASAP7_75t_L} {
  foreach port [get_ports $ports] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        replace_cell [[$iterm getInst] getName] $cell
      }
    }
  }
}

# Place globally
puts "Global placement"
global_placement -timing_driven -density 0.65

# Stitch scan chains and buffer the enable
stitch_scan_chains 4
buffer_scan_enable 24 12

# Size the scan_out buffers
# The top's net behind a scan_out pin reaches 25 fF and 3.9 kohm.
for {set chain 0} {$chain < 4} {incr chain} {
  replace_cell scan_out_buffer_$chain BUFx12f_ASAP7_75t_L
}

# Pack every output buffer into the rows beside its pin
# The lane's view gives an output the delay and slew of its buffer into the
# top's load, and leaves out any lane wire between buffer and pin, so that
# wire must be short. Buffers go in pin order into the first row with room
# at the pin's x.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set buffer [lindex $drivers 0]
  if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "output [$bterm getName] is not driven by one buffer"
  }
  set pin [$bterm getBBox]
  if {[$pin yMin] >= [$core yMin]} {
    error "output [$bterm getName] is not on the south edge"
  }
  lappend buffers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $buffer]
}
set row_ends {}
foreach item [lsort -integer -index 0 $buffers] {
  lassign $item pin_x buffer
  set width [[$buffer getMaster] getWidth]
  set x [expr {$pin_x - $width / 2}]
  set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set row 0
  while {$row < [llength $row_ends] && [lindex $row_ends $row] > $x} {
    incr row
  }
  if {$row == [llength $row_ends]} {
    lappend row_ends 0
  }
  lset row_ends $row [expr {$x + $width}]
  $buffer setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $buffer setPlacementStatus PLACED
}
puts "Placed [llength $buffers] output buffers in [llength $row_ends] rows beside their pins"
global_connect

# Repair slew, load and setup at SS
puts "Repair"
estimate_parasitics -placement
# Split wide nets for repair only
# The queue's output selects reach 104 loads across the lane, and one
# buffer on that net missed setup by 21 ps once the lane was extracted.
set_max_fanout 24 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100

# Legalize and check
puts "Detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and area
estimate_parasitics -placement
file mkdir $build/reports
set reports $build/reports
file delete $reports/lane_place.rpt
foreach command {
  report_design_area
  report_tns
  report_wns
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $reports/lane_place.rpt -append $command
}
tee -file $reports/lane_place_paths.rpt -quiet {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1
}

# Measure the logic depth of the worst paths
set report [open $reports/lane_place_depth.rpt w]
puts $report [format "%-9s %-6s %-5s %-44s %s" slack_ps cells logic startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  set logic 0
  set start [get_property $path startpoint]
  set launch [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] != "output"} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[get_full_name $instance] eq $launch} {
      continue
    }
    set cell [get_property $instance ref_name]
    incr cells
    if {![regexp {^(BUF|INV)} $cell]} {
      incr logic
    }
  }
  puts $report [format "%-9.1f %-6d %-5d %-44s %s" [get_property $path slack] $cells $logic \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# Count cells by kind
set instances 0
set slvt 0
set flops 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    incr physical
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
set report [open $reports/lane_place.rpt a]
puts $report [format "placed_instances %d" $instances]
puts $report [format "tap_and_end_cells %d" $physical]
puts $report [format "scan_flops %d" $flops]
puts $report [format "slvt_instances %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $instances}]]
close $report
puts [format "Placed %d instances, %d scan flops, %.1f%% SLVT" $instances $flops [expr {100.0 * $slvt / $instances}]]

# Save the database
global_connect
write_db $build/3_place.odb
write_def $build/3_place.def
