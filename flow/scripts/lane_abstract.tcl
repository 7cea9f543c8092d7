# Cull lane abstract and timing view

set build $::env(LANE_BUILD)
set corner $::env(LANE_CORNER)
set output $::env(LANE_VIEW_DIR)
file mkdir $output

# Load one corner only
# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which hides hold misses at the top.
set lib_corners [list $corner]
source [file dirname [info script]]/load_libraries.tcl
set stage [expr {[info exists ::env(LANE_VIEW_STAGE)] ? $::env(LANE_VIEW_STAGE) : "6_final"}]
read_db $build/$stage.odb

# Read the SDC without port drivers
# write_timing_model counts a port's driving cell into every arc, and the
# top drives these pins from its own cells, so a copy without
# set_driving_cell is read. The copy still reads the output loads from
# beside the original.
set ::writing_timing_model 1
set ::clock_tree_built [expr {$stage eq "6_final"}]
set source [open $::env(LANE_SDC)]
set constraints [open $output/model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $constraints [string map [list {[info script]} $::env(LANE_SDC)] $line]
  }
}
close $source
close $constraints
read_sdc $output/model_$corner.sdc

# Take the tree and parasitics from the routed lane
# The placed lane has neither, and its views serve only the top's runs
# through placement.
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Write the views
set view_name [dict get {SS ss TT tt FF ff} $corner]
write_timing_model -library_name cull_lane_$view_name -cell_name cull_lane $output/cull_lane_$view_name.lib
puts "Wrote $output/cull_lane_$view_name.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/cull_lane.lef
  puts "Wrote $output/cull_lane.lef"
}
