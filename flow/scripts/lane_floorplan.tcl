# Cull lane floorplan

set build $::env(LANE_BUILD)
source [file dirname [info script]]/load_libraries.tcl
read_db $build/1_synth.odb
set block [ord::get_db_block]

# Sum the synthesized cell area
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set synth_cells [llength [$block getInsts]]
puts [format "Synthesized cells: %d, area %.1f um2" $synth_cells $synth_area]

# Size the core
# The growth is the first complete run's, from 4,092.3 um2 synthesized to
# 4,562.9 um2 of cells and taps on the final lane. The height is a whole
# number of row pairs, so the rails match when the south lanes are mirrored,
# and the width is rounded up to ten sites, so the core keeps the target area.
set growth 1.115
set utilization 0.60
set aspect 1.4
set height_pitch 0.54
set width_pitch 0.54
set core_area [expr {$synth_area * $growth / $utilization}]
set core_height [expr {$height_pitch * round(sqrt($core_area / $aspect) / $height_pitch)}]
set core_width [expr {$width_pitch * ceil($core_area / $core_height / $width_pitch - 1e-6)}]

# Keep a ring of four rows free around the core, so the pins on the south
# edge stay clear of the M5 straps, which end at the core.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core target %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_area $core_width $core_height $die_width $die_height]

# Build rows, tracks and routing layers
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70
set_routing_layers -signal M2-M6 -clock M4-M6

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Collect ports by name in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread ports evenly along the south edge on M5
proc place_edge_pins {names x_first x_last} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_last - $x_first) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 0.096} {
    error "pins [lindex $names 0] to [lindex $names end] are closer than two M5 tracks"
  }
  set index 0
  foreach name $names {
    set x [expr {$x_first + $index * $step}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
    incr index
  }
  puts [format "Placed %d pins from %s at x %.2f to %s at x %.2f" \
    $count [lindex $names 0] $x_first [lindex $names end] $x_last]
}

# Place the pins
# South lanes are mirrored about x, so every lane of a column shows the same
# pin order to the column's fan-out and retire registers.
set middle [expr {$die_width / 2}]
set edge 2.0
set test_names [port_names {test_mode scan_en scan_in* scan_out*}]
set test_first [expr {$die_width - $edge - 0.192 * ([llength $test_names] - 1)}]
place_edge_pins [port_names {tri_valid tri_ready tri_data*}] $edge [expr {$middle - 1.0}]
place_edge_pins [port_names {rst_n clk}] [expr {$middle - 0.48}] $middle
place_edge_pins [port_names {res_valid res_ready res_data*}] [expr {$middle + 1.0}] [expr {$test_first - 1.0}]
place_edge_pins $test_names $test_first [expr {$die_width - $edge}]

# Check that every port has a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "Unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

# Record the outline
file mkdir $build/reports
set report [open $build/reports/lane_floorplan.rpt w]
puts $report [format "synth_cells %d" $synth_cells]
puts $report [format "synth_area_um2 %.1f" $synth_area]
puts $report [format "core_target_um2 %.1f" $core_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
close $report
report_design_area

write_db $build/2_floorplan.odb
