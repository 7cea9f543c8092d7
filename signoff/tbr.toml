include = ["signoff/tbr.limits.toml", "signoff/tbr_power_sources.toml"]
design = "designs/tbr.json"
patience = 4

[vars]
lane_views = "build/cull_lane/views"

[files]
synth = "build/tbr/1_synth.v"
odb = "build/tbr/6_final.odb"
gds = "build/tbr/6_final.gds"

# SRAM: own model, timing copy without per-edge energy
[[macro]]
name = "fakeregfile_64x64"
lib = "build/tbr/macro_lib/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# hardened lane
# CI's early check of the top reads the placed lane's views (lane_views =
# "build/cull_lane/views_place"), since CI does not route the lane.
[[macro]]
name = "cull_lane"
lef = "$lane_views/cull_lane.lef"
gds = "build/cull_lane/6_final.gds"
lib = { slow = "$lane_views/cull_lane_ss.lib", typical = "$lane_views/cull_lane_tt.lib", fast = "$lane_views/cull_lane_ff.lib" }

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/tbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbr_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tbr_mbist.sdc"]

[timing]
max_delay_ns = 0.8889              # reset pin to first synchronizer stage, one core period

# AXI phase from the die clock divider, southwest corner, derived from the
# divider's clock-to-output, the route and the skew between the trees
[[timing.port]]
name = ["axi_phase"]
modes = ["func", "mbist"]
input_ns = [-0.005, 0.18]

# Test ports in the at-speed modes. mbist_en is free in func, which times it
# against this budget. test_mode and scan_en are static, held by case analysis
# in every mode, so their budget binds only the flow's repair of their trees.
# Scan data carries nothing at speed, since it shifts at 10 ns.
[[timing.port]]
name = ["test_mode", "scan_en", "mbist_en", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# BIST results
[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.44]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Reset pins into their two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the first stage of a sync_2ff pair"

# The test modes keep their own entry. The resets pass the same synchronizers there,
# since no reset bypass exists, and shift mode is not searched once the chains exist.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift", "mbist"]
reason = "asynchronous reset pins, each sampled by the first stage of a sync_2ff pair"

# Outputs held low
[[allow]]
what = "constant_output"
names = [
  "rast_data[131]", "rast_data[132]", "rast_data[133]", "rast_data[134]",
  "rast_data[135]", "rast_data[136]", "rast_data[137]", "rast_data[138]",
  "rast_data[139]", "rast_data[140]", "rast_data[141]", "rast_data[142]",
  "rast_data[143]", "rast_data[144]", "rast_data[145]", "rast_data[146]",
  "rast_data[147]", "rast_data[148]", "rast_data[149]", "rast_data[150]",
  "rast_data[151]", "rast_data[152]", "rast_data[153]", "rast_data[154]",
  "rast_data[155]", "rast_data[156]", "rast_data[157]", "rast_data[158]",
  "rast_data[159]", "rast_data[160]", "rast_data[161]", "rast_data[162]",
  "rast_data[163]", "rast_data[164]", "rast_data[165]", "rast_data[166]",
  "rast_data[167]", "rast_data[168]", "rast_data[169]", "rast_data[170]",
  "rast_data[171]", "rast_data[172]", "rast_data[173]", "rast_data[174]",
  "rast_data[175]", "rast_data[176]", "rast_data[177]", "rast_data[178]",
  "rast_data[179]", "rast_data[180]", "rast_data[181]", "rast_data[182]",
  "rast_data[183]", "rast_data[184]", "rast_data[185]", "rast_data[186]",
  "rast_data[187]", "rast_data[188]", "rast_data[189]", "rast_data[190]",
  "rast_data[191]", "rast_data[192]", "rast_data[193]", "rast_data[194]",
  "rast_data[195]", "rast_data[196]", "rast_data[197]", "rast_data[198]",
  "rast_data[199]", "rast_data[200]", "rast_data[201]", "rast_data[202]",
  "rast_data[203]", "rast_data[204]", "rast_data[205]", "rast_data[206]",
  "rast_data[207]", "rast_data[208]", "rast_data[209]", "rast_data[210]",
  "rast_data[211]", "rast_data[212]", "rast_data[213]", "rast_data[214]",
  "rast_data[215]", "rast_data[216]", "rast_data[217]", "rast_data[218]",
  "rast_data[219]", "rast_data[220]", "rast_data[221]", "rast_data[222]",
  "rast_data[223]", "rast_data[224]", "rast_data[225]", "rast_data[226]",
  "rast_data[227]", "rast_data[228]", "rast_data[229]", "rast_data[230]",
  "rast_data[231]", "rast_data[232]", "rast_data[233]", "rast_data[234]",
  "rast_data[235]", "rast_data[236]", "rast_data[237]", "rast_data[238]",
  "rast_data[239]", "rast_data[240]", "rast_data[241]", "rast_data[242]",
  "rast_data[243]", "rast_data[244]", "rast_data[245]", "rast_data[246]",
  "rast_data[247]", "rast_data[248]", "rast_data[249]", "rast_data[250]",
  "rast_data[251]", "rast_data[252]", "rast_data[253]", "rast_data[254]",
  "rast_data[255]",
]
reason = "at TILES = 8 the lane result fills rast_data[130:0], and the bits above it are zero, as the interface states"

# Inputs the design does not read
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned, so the low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "the slave ignores the AXI protection attributes"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a field above bit 25, and writes to unused bits are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0b00) or SLVERR (0b10)"

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low; test_mode only opens the clock gates for scan, which a shift simulation of the chains has to cover"
