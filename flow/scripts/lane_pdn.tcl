# Cull lane power grid

set build $::env(LANE_BUILD)
read_db $build/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the grid
# The M6 straps run across the whole lane and become its VDD and VSS pins,
# so the top's M7 straps can land on them at any x.
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins

# Put the M5 straps at half the platform's 5.4 um pitch. At power-virus power
# the 5.4 um pitch dropped 2.5 mV on VSS, at the lane's 0.4% limit, and 2.7 um
# halves the rail and via currents.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
# Space the followpin vias at ten sites. The stock array puts a V1 cut every
# 36 nm along each rail, about 950,000 in a lane, which slows the router and
# carries no current that the sparse array cannot.
add_pdn_connect -grid lane -layers {M1 M2} -cut_pitch {0.54 0}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# Count the supply pin shapes
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr shapes [llength [$bpin getBoxes]]
    }
  }
  if {$shapes == 0} {
    error "$net_name has no pin"
  }
  puts "$net_name: $shapes pin shapes on M6"
}

write_db $build/2_pdn.odb
