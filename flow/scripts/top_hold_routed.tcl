# Top hold repair on global-route parasitics

# Repair the hold misses that placement parasitics hide
# Placement parasitics estimate the clock nets, so paths between clock
# groups read up to 32 ps better than on their global routes (u_fifo_1 to
# u_fifo_0 scan hops: +10 ps against -22 ps). Few endpoints remain here, so
# the incremental route after each buffer stays short.
global_route -start_incremental
estimate_parasitics -global_routing

# Repair slew with a quarter of margin
# Sign-off read 138 pins up to 418 ps over the 320 ps limit where the flow
# had none, most of them the fan-out registers' outputs to the lane pins.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement -max_displacement {150 100}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
