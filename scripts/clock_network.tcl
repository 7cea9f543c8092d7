# Clock network pins

# List every pin that the clock reaches from the clk port
# The walk follows timing arcs through buffers, gates and muxes, so it
# stops at register and macro clock pins.
proc clock_network_pins {} {
  set queue [list [sta::get_port_pin [get_ports clk]]]
  set visited [dict create [get_full_name [lindex $queue 0]] 1]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach vertex [sta::Pin_vertices [lindex $queue $index]] {
      if {$vertex eq "NULL"} {
        continue
      }
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        set next_name [get_full_name $next]
        if {![dict exists $visited $next_name] && [sta::is_clock $next]} {
          dict set visited $next_name 1
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return $queue
}
