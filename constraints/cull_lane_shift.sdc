# cull_lane scan shift mode

# Define the core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test inputs
# Select scan shift, as the top does in its own shift mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Limit the clock slew
# Sign-off allows 60 ps at clock pins at TT. The limit binds at every corner,
# so a tree built to it at SS cannot fail at TT.
set_max_transition -clock_path 60 [all_clocks]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The output loads are measured on the top's routed layout (make lane-loads)
# and are read from beside this file.
source [file join [file dirname [info script]] cull_lane_loads.sdc]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Find the budget reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Budget the functional ports
set other_inputs [get_ports {rst_n test_mode scan_en tri_valid tri_data[*] res_ready}]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {tri_ready res_valid res_data[*]}]
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
