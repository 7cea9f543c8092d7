# Lane output repeaters

# Put a repeater beside each lane output pin whose net runs far
# The lane's view gives each output a lumped load, while the top's routed
# nets behind the pins reach 3.9 kohm and 25 fF. A repeater 2 um outside the
# pin leaves the lane a short stub, and repair then buffers the long side
# from the repeater. A net counts as long when a load lies more than 100 um
# from the pin, Manhattan, which on the ninth layout held 22 outputs, most
# of them scan outputs. At 60 um it took 881 of the 1,096 outputs, whose
# sized lane buffers already drive them.
set lane_repeater_cell BUFx12f_ASAP7_75t_L
set lane_repeater_reach 100.0
set lane_repeater_offset 2.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_height [[[ord::get_db] findMaster $lane_repeater_cell] getHeight]

set repeated 0
set farthest 0.0
foreach lane [get_cells -filter "ref_name == cull_lane" *] {
  set lane_inst [$block findInst [get_full_name $lane]]
  set lane_box [$lane_inst getBBox]
  set count 0
  foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }

    # Measure the farthest load from the pin
    set iterm [$lane_inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set reach 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    set reach [expr {$reach / double($dbu)}]
    if {$reach <= $lane_repeater_reach} {
      continue
    }

    # Place the repeater just outside the lane, on the side its pin faces
    set offset [expr {round($lane_repeater_offset * $dbu)}]
    if {$pin_y - [$lane_box yMin] < [$lane_box yMax] - $pin_y} {
      set y [expr {[$lane_box yMin] - $offset - $cell_height}]
    } else {
      set y [expr {[$lane_box yMax] + $offset}]
    }
    set name lane_repeater_[get_full_name $lane]_[regsub -all {\W} [get_property $pin lib_pin_name] _]
    insert_buffer -buffer_cell $lane_repeater_cell -net [get_full_name $net] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_out
    incr count
    set farthest [expr {max($farthest, $reach)}]
  }
  puts [format "Lane repeaters: %s, %d of %d outputs" [get_full_name $lane] $count \
    [llength [get_pins -of_objects $lane -filter "direction == output"]]]
  incr repeated $count
}
puts [format "Lane repeaters: %d inserted, loads up to %.1f um from their lane pin" $repeated $farthest]
