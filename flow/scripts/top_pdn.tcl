# Top power grid

read_db $::env(TOP_BUILD)/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add rails and spine straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Rows are cut around the SRAMs, so the rows between two stacks are fed only by
# the M5 straps that cross them. At 5.4 um each 12 um strip of rows gets two
# pairs; the first layout's 10.8 um left at most one and dropped 48.5 mV there.
set m6_pitch 4.32
set m6_offset 1.504
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# Add M7 straps over lanes and spine
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0

# Add the M8 mesh
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Run M9 straps under every bump
# Each bump pad of 16 um covers three M9 straps of its own net, so the pad
# feeds the mesh at several points rather than one.
set bump_pitch 50.0
set bump_origin 12.5
set vss_offset 25.0
set pad_size 16.0
set strap_width 1.6
foreach dx {-6.0 0.0 6.0} {
  add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $bump_pitch -nets VDD \
    -offset [expr {$bump_origin + $dx}]
  add_pdn_stripe -grid top -layer M9 -width $strap_width -pitch $bump_pitch -nets VSS \
    -offset [expr {$bump_origin + $vss_offset + $dx}]
}

# Connect the stack
# Cut pitches keep V6 and V8 arrays inside the kit's via spacing rules. The
# followpins are joined every ten sites: the stock array put a V1 cut every
# 36 nm, 7.8 million in all, which slowed the router and carried no current
# that the sparse array cannot.
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch {0.54 0}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop M7 onto the lane pins
define_pdn_grid -macro -name lanes -cells cull_lane -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross SRAM stripes with M5 and carry M6 on over the stacks
# The macro grid replaces the spine's straps over each macro and its halo, so
# it adds M6 straps and joins them to M7. The M7 and M8 straps then reach the
# macros' M4 stripes through M6 and M5. Over a macro M6 is the only
# horizontal layer left for signals, so its straps there stand at three times
# the spine's pitch: at the spine's pitch, global routing overflowed 1,501
# times on M6 over the stacks. A macro draws 1 mW, which one pair of straps
# every 13 um carries easily.
define_pdn_grid -macro -name srams -cells fakeregfile_64x64 -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {3 * $m6_pitch}] -offset $m6_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

source [file join [file dirname [info script]] top_bumps.tcl]
write_db $::env(TOP_BUILD)/2_pdn.odb
