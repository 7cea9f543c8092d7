# Top repair limits

# Limit slew at the lane pins
# The lane's timing views carry no max_transition, so without a design limit
# the lane inputs went unchecked and lane 7's scan_in pins reached 1.2 ns at
# global route. The figure is the cell libraries' default_max_transition.
set_max_transition 320 [current_design]
