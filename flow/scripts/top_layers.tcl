# Top routing layer adjustments

# Reserve more of M2 and M3
# The first layout put 471,812 of its 961,434 um of wire on M2 and M3, where
# long nets are slow and crowd the cell pins. Taking more of their capacity
# moves long runs to M4 to M7. The 15 um channels between the SRAM stacks
# and the first column's lanes carry that column's buses to its lane pins,
# and at 0.55 and 0.45 they overflowed on M2 and M4.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2

# Keep most of M6 and M7
# Over the back-to-back stacks of FIFOs 1 and 2, M6 is the only horizontal
# layer left to signals. With 0.2 the global router found 7 tracks where 8
# were needed in 417 places there.
set_global_routing_layer_adjustment M6-M7 0.1

# Steer the trunk's climb onto M7
# The router has no layer range for one net. On M4 to M7 it laid the climb
# from the clock port on M5, and the trunk's rule widens only M6 and M7
# wires, so most of M5 along the climb is held back and the climb takes M7.
# A like strip of M4 along the centerline raised the router's derated M4
# resources to 3.5 times the original (a reduction of -254.68%), so the
# centerline runs are left to the router. The strip follows the trunk's buffers and is left out
# until the clock stage has placed them.
set trunk_block [ord::get_db_block]
set trunk_root [$trunk_block findInst clock_trunk_root]
set trunk_corner [$trunk_block findInst clock_trunk_north_2]
if {$trunk_root ne "NULL" && $trunk_corner ne "NULL"} {
  set dbu [$trunk_block getDefUnits]
  set root_box [$trunk_root getBBox]
  set corner_box [$trunk_corner getBBox]
  set climb_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
  set climb_bottom [expr {[$root_box yMax] / double($dbu) + 2.0}]
  set climb_top [expr {[$corner_box yMin] / double($dbu) - 2.0}]
  set_global_routing_region_adjustment [list [expr {$climb_x - 2.0}] $climb_bottom [expr {$climb_x + 4.0}] $climb_top] \
    -layer M5 -adjustment 0.9
  puts [format "Trunk climb: M5 held back at x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {$climb_x - 2.0}] [expr {$climb_x + 4.0}] $climb_bottom $climb_top]
}
