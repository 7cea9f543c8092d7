# cull_lane: the hardened cull lane, placed eight times in tbr
kind = "block"
kit = "asap7"
cells = 48000                      # twice the lane estimate of 24,000 instances

[limits]
ir_drop_pct = 0.4                  # lane share of 2.4% flat at workload power (3% at 1.25 times that power)

[timing]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at 60% utilization from the frozen lane's routed cell area (4,528 um2),
# aspect 1:1.4 with its 1.08 um ring; about 105 x 76 um
[[goal]]
figure = "die_area_um2"
max = 8100
