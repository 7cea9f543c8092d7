# tbr: the top level of the triangle broadcast receiver and tile cull unit
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own estimate of 15,000 instances, lanes excluded

[limits]
ir_drop_pct = 2.0                  # top share of 2.4% flat at workload power (3% at 1.25 times that power)

[timing]

# clocks: the divided AXI clock first, since a divided clock needs its own entry
[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# multicast bus and credit return, west edge
[[timing.port]]
name = "mc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# rasterizer output, east edge
[[timing.port]]
name = "rast_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# AXI4-Lite, south edge, against axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeregfile_64x64 = 1.0   # each SRAM draws 1 mW for IR analysis

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput of the workload run: one triangle per clock
[[goal]]
figure = "bench_triangles_per_kilocycle"
min = 990

# outline from that lane outline: a 30 um head column, four lane columns and
# three 6 um channels across, two lane rows and the spine at aspect 1:1.6;
# about 474 x 296 um
[[goal]]
figure = "die_area_um2"
max = 141000
