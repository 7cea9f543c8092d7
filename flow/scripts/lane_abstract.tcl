# Cull lane abstract and timing view

set build $::env(LANE_BUILD)
set corner $::env(LANE_CORNER)

# Load one corner only
# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which hides hold misses at the top.
set lib_corners [list $corner]
source [file dirname [info script]]/load_libraries.tcl
read_db $build/3_place.odb

# Read the SDC without the clock driver
# write_timing_model adds the clock port's driving cell to every arc, and the
# top drives this pin from its own tree.
set ::writing_timing_model 1
read_sdc $::env(LANE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the views
file mkdir $build/views
set view_name [dict get {SS ss TT tt FF ff} $corner]
write_timing_model -library_name cull_lane_$view_name -cell_name cull_lane $build/views/cull_lane_$view_name.lib
puts "Wrote $build/views/cull_lane_$view_name.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/cull_lane.lef
  puts "Wrote $build/views/cull_lane.lef"
}
