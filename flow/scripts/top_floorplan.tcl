# Top floorplan

set platform_dir $::env(PLATFORM_DIR)

# Read technology, cells and macro abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_VIEWS)/cull_lane.lef
source [file join [file dirname [info script]] top_libs.tcl]

# Read the netlist
read_verilog $::env(TOP_NETLIST)
link_design tbr

# Find the placement grid
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Snap to a grid
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Measure the macros
set lane_master [$db findMaster cull_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set sram_master [$db findMaster fakeregfile_64x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
puts "lane $lane_width x $lane_height um, SRAM $sram_width x $sram_height um"

# Size the outline
# Channels carry only the M7 straps, because every lane pin faces the spine,
# and the 8.4 um above and below the SRAM stacks hold their halos and the
# wiring to the lane pins over them.
set channel 6.0
set head_min 30.0
set spine_margin 8.4
set m4_pitch 0.048
set sram_pitch [snap_up $sram_height $m4_pitch]
set spine_min [expr {4 * $sram_pitch + 2 * $spine_margin}]
set width [expr {max(1.6 * (2 * $lane_height + $spine_min), $head_min + 4 * $lane_width + 3 * $channel)}]
set width [snap_up $width $site_width]
set height [snap_up [expr {$width / 1.6}] $row_height]
set head [expr {$width - 4 * $lane_width - 3 * $channel}]
puts [format "outline %.3f x %.3f um, head column %.3f um, channel %.1f um" $width $height $head $channel]

# Keep one row clear at the south and north edges
# A rail on the die edge loses its vias, so the core starts one row inside.
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width [expr {$height - $row_height}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place lanes in two rows of four
# Lane origins sit on a 0.432 um grid, common to the sites and the M5 tracks,
# so that the lane pins stay on the top's tracks in both orientations.
proc place_fixed {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    puts "Error: no instance $name"
    exit 1
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# Rounding to the grid can carry the east column past the die edge, so it is
# held inside.
set lane_grid 0.432
set north_y [snap_down [expr {$height - $lane_height}] $row_height]
set east_limit [snap_down [expr {$width - $lane_width}] $lane_grid]
for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k / 2}]
  set x [snap [expr {$head + $column * ($lane_width + $channel)}] $lane_grid]
  set x [expr {min($x, $east_limit)}]
  if {$k % 2 == 0} {
    place_fixed u_lane_$k $x $north_y R0
  } else {
    place_fixed u_lane_$k $x 0 MX
  }
}

# Find the spine between the lane rows
set spine_bottom [expr {[[[$block findInst u_lane_1] getBBox] yMax] / double($dbu)}]
set spine_top [expr {[[[$block findInst u_lane_0] getBBox] yMin] / double($dbu)}]
set centerline [expr {($spine_bottom + $spine_top) / 2}]
puts [format "spine %.3f to %.3f um, centerline %.3f um" $spine_bottom $spine_top $centerline]

# Place SRAM stacks in facing pairs
# FIFOs 0 and 2 are mirrored so that their pins face east into the strip they
# share with FIFOs 1 and 3, whose pins face west.
set halo_x 3.0
set halo_y 2.0
set strip [expr {2 * $halo_x + 12.0}]
set stack_bottom [snap_down [expr {$centerline - 2 * $sram_pitch}] $m4_pitch]
set x [snap_up [expr {$head + $halo_x}] $site_width]
for {set fifo 0} {$fifo < 4} {incr fifo} {
  if {$fifo % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
  }
  for {set slice 0} {$slice < 4} {incr slice} {
    set y [expr {$stack_bottom + $slice * $sram_pitch}]
    place_fixed u_fifo_$fifo.u_sram_$slice.u_macro $x $y $orientation
  }
  if {$fifo % 2 == 0} {
    set x [snap_up [expr {$x + $sram_width + $strip}] $site_width]
  } else {
    set x [snap_up [expr {$x + $sram_width}] $site_width]
  }
}
set sram_east [expr {$x + $halo_x}]

# Cut rows around macros and add taps
# The top uses the lane's tap cell. Sign-off's wells check takes as taps only
# the tap masters that the top itself places, and with the RVT tap here the
# lanes' 1,088 n-wells read as untapped although every one holds an LVT tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Size the spine band from its logic
# The band holds the spine logic at 40% after scan, repair and the clock tree
# have grown it by 1.3.
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_receiver|u_axi|u_axi_clock_gate|u_reset|u_fifo_[0-3])\.} $name]} {
    continue
  }
  set band_area [expr {$band_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set band_length [expr {$width - $sram_east}]
set band_height [expr {1.3 * $band_area / (0.4 * $band_length)}]
set band_height [expr {min(max($band_height, 24.0), $spine_top - $spine_bottom - 2 * $halo_y)}]
set band_bottom [snap_down [expr {$centerline - $band_height / 2}] $row_height]
set band_top [snap_up [expr {$centerline + $band_height / 2}] $row_height]
puts [format "spine band %.3f to %.3f um for %.0f um2 of spine logic" $band_bottom $band_top $band_area]

# Keep spine logic out of the spine outside the band, east of the SRAMs
# The blockages are soft, so global placement keeps cells out of them but
# repair buffers on the long wires to the lane pins can still be legalized
# there. With hard blockages, legalizing those buffers ran for over ten
# minutes without finishing.
create_blockage -region "$sram_east $spine_bottom $width $band_bottom" -soft
create_blockage -region "$sram_east $band_top $width $spine_top" -soft

# Place ports by interface
set spine_ports "$spine_bottom-$spine_top"
set_io_pin_constraint -pin_names [get_ports mc_*] -region left:$spine_ports
set_io_pin_constraint -pin_names [get_ports s_axi_*] -region bottom:3.0-14.0
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in* scan_out* mbist_*}] \
  -region bottom:14.5-[expr {$head - 2.0}]

# Put the clock and resets at the southwest corner
# The pins start at 2.2 um, between the first pair of M5 straps (1.5 to
# 1.81 um) and the next (6.9 um). From 1.0 um the rst_n pin at 1.48 um met
# the VSS strap at 1.5 um, and sign-off found two M5 spacing faults there.
set m5_pitch 0.048
set x 2.2
foreach port {clk rst_n s_axi_aresetn axi_phase} {
  set track [expr {0.012 + round(($x - 0.012) / $m5_pitch) * $m5_pitch}]
  place_pin -pin_name $port -layer M5 -location "$track 0.1" -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + 0.48}]
}

# Spread the rasterizer pins four M4 tracks apart about the centerline
# At two tracks apart, the detailed router left 113 violations on M4 at
# these pins after 30 passes, where the pin vias of neighbours collide.
set m4_offset 0.012
set east_pitch [expr {4 * $m4_pitch}]
set east_ports [concat [get_ports rast_valid] [get_ports rast_ready] [get_ports rast_data*]]
set y [expr {$centerline - ([llength $east_ports] - 1) * $east_pitch / 2}]
set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
foreach port $east_ports {
  place_pin -pin_name [get_full_name $port] -layer M4 -location "$width $y" -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}
puts [format "rasterizer pins from %.3f to %.3f um" [expr {$y - [llength $east_ports] * $east_pitch}] [expr {$y - $east_pitch}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0

# Save the floorplan
report_design_area
write_db $::env(TOP_BUILD)/2_floorplan.odb
