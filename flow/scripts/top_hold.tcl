# Top repair in one mode at one corner

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
set mode $::env(TOP_MODE)
set ::env(TOP_CORNER) $::env(TOP_REPAIR_CORNER)
read_db $build/$::env(TOP_REPAIR_IN).odb
source $scripts/top_libs.tcl
source $scripts/stage_report.tcl
set ::clock_tree_built 1
read_sdc constraints/tbr_$mode.sdc
source $scripts/top_limits.tcl
if {$mode eq "shift"} {
  time_axi_registers_in_shift
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Estimate clock wires at M6 values
# The platform's clock wire of 51 ohm/um made the wide clock nets up to
# 120 ps slower at FF under placement parasitics than on their global
# routes, so the FF session added 3,211 hold buffers where 820 endpoints
# missed by the global routes.
set_wire_rc -clock -layer M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
source $scripts/top_layers.tcl

# Extract from the saved global routes
# The database keeps the global routes as guides, which the router reloads
# here instead of routing every net again (about 20 minutes a session).
estimate_parasitics -global_routing
set report $build/reports/top_repair_${mode}_[string tolower $::env(TOP_CORNER)]
report_stage ${report}_before.rpt

# Repair this mode and corner
# Setup is repaired only in the at-speed BIST mode at SS, since the functional
# session covered the rest and shift runs at 10 ns. Removing hold buffers
# inside the incremental route stopped the router with GRT-0228 (edge usage
# 65535), so buffers are not removed.
global_route -start_incremental
if {$mode eq "mbist" && $::env(TOP_CORNER) eq "SS"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
}

# Repair slew and most hold misses on placement parasitics
# On global-route parasitics each of a few thousand hold buffers starts an
# incremental route, which stalled the first repair of this kind.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement -max_displacement {150 100}
check_placement -verbose
global_route -end_incremental
source $scripts/top_hold_routed.tcl

# Report and save
estimate_parasitics -global_routing
report_stage ${report}.rpt
file delete ${report}_count.rpt
count_instances ${report}_count.rpt
global_connect
write_db $build/$::env(TOP_REPAIR_OUT).odb
