# Top repair limits

# Limit slew at the lane pins
# The lane's timing views carry no max_transition, so without a design limit
# the lane inputs went unchecked and lane 7's scan_in pins reached 1.2 ns at
# global route. The figure is the cell libraries' default_max_transition.
set_max_transition 320 [current_design]

# Time the AXI registers in shift mode
# test_mode holds the AXI clock gate's SE pin at 1 in shift, and OpenSTA then
# passes no clock edge through the ICG cell, so the flow left the AXI
# registers untimed where sign-off times them: sign-off read -35.3 ps of hold
# at FF from the AXI inputs on the third layout. In the flow's own sessions SE
# is set to 0 instead, so that the edge passes with the gate's delay under the
# axi_phase register's enable. A session on the third layout's SPEF then read
# -32.0 ps on that path.
proc time_axi_registers_in_shift {} {
  set_case_analysis 0 [get_pins {u_axi_clock_gate.u_cell/SE}]
}
