# Lane constraints with a misspelt port

source constraints/cull_lane_func.sdc

# Name a port that the lane does not have
set_input_delay -clock clk -max 300 [get_ports {tri_dat[0]}]
