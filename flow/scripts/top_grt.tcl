# Top global routing and repair

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/4_cts.odb
source $scripts/top_libs.tcl
source $scripts/stage_report.tcl
source $scripts/clock_slew.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $scripts/top_limits.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Estimate clock wires at M6 values
# The platform's clock wire of 51 ohm/um made the wide clock nets up to
# 120 ps slower at FF under placement parasitics than on their global
# routes, so the FF session added 3,211 hold buffers where 820 endpoints
# missed by the global routes.
set_wire_rc -clock -layer M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7_75t_*}
set_max_fanout 24 [current_design]

# Keep signals on M2 to M7 and the upper clock nets on M4 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
source $scripts/top_layers.tcl

# Route globally
puts "Global route"
file mkdir $build/reports
global_route -verbose -congestion_report_file $build/reports/top_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
report_stage $build/reports/top_grt_before.rpt

# Repair the clock drivers on the full global route
# The clock stage repaired slew on global routes of the clock nets alone.
# Among the other nets the filter's and merge's upper tree nets took 190 um
# of M5 and M6 for loads within 60 by 50 um, and their leaf buffers read up
# to 177.5 ps of slew at SS on the fifth layout's final route.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set changes [repair_clock_slew 50.0 "Clock slew round $round on the full global route"]
  if {$changes > 0} {
    detailed_placement -max_displacement {150 100}
  }
  global_route -end_incremental -allow_congestion
  if {$changes == 0} {
    break
  }
}

# Route every net again
# The incremental routes reroute only the nets that the rounds touched, and
# on the layout with the AXI phase register at its pin the first round left
# overflow that they could not clear (GRT-0116). A full route cleared it in
# ten passes.
global_route -congestion_iterations 50 -congestion_report_file $build/reports/top_congestion_slew.rpt

# Estimate every net again
# After the edits above, repair_design stopped with EST-0104 on global-route
# estimates alone.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair on global-route parasitics
# The functional SDC holds the test inputs by case analysis, so only the
# at-speed functional paths are repaired here. The test modes and the fast
# corner follow in sessions of their own.
puts "Repair after global route"
repair_design -slew_margin 10 -cap_margin 10

# Repair the test-input trees with the inputs free
# Held by case analysis, their nets are left alone by repair_design, and the
# scan_en and test_mode trees kept up to 1.8 ns of slew, which every mode
# sees.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_route -start_incremental
detailed_placement -max_displacement {150 100}
global_route -end_incremental -congestion_report_file $build/reports/top_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
report_stage $build/reports/top_grt_setup.rpt

# Repair hold on placement parasitics
# On global-route parasitics each hold buffer starts an incremental global
# route that runs the router's overflow passes again, and the first pass over
# 2,101 endpoints had not ended after 15 minutes. Hold is therefore repaired
# on placement parasitics, and the report after the incremental route shows
# what global routing makes of it. The incremental route starts first, so
# that the router learns of every new net: started after the repair, the
# legalizer's update of a hold buffer's net crashed the router (GRT
# addDirtyNet, signal 11).
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {150 100}
global_route -end_incremental -congestion_report_file $build/reports/top_congestion_timing.rpt
source $scripts/top_hold_routed.tcl
report_stage $build/reports/top_grt.rpt
file delete $build/reports/top_grt_count.rpt
count_instances $build/reports/top_grt_count.rpt

# Lay the trunk, tap and root nets on M6 and M7
# The repair sessions and the detailed router read these guides from the
# database, so the trunk keeps its layers from here on.
source $scripts/trunk_layers.tcl
lay_trunk_nets
write_db $build/5_1_grt.odb
