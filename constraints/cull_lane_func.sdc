# cull_lane functional mode

# Define the core clock
set clk_period 888.9
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test inputs
# Only sign-off holds them. The flow leaves them free, so that it also repairs the
# scan shift paths at this period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Limit the clock slew
# Sign-off allows 60 ps at clock pins at TT. The limit binds at every corner,
# so a tree built to it at SS cannot fail at TT.
set_max_transition -clock_path 60 [all_clocks]

# Drive and load the ports
# Leave the clock undriven while the lane's views are written, because write_timing_model
# would add that driver to every arc, and the top drives the pin from its own tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::writing_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
# The output loads are measured on the top's routed layout (make lane-loads)
# and are read from beside this file.
source [file join [file dirname [info script]] cull_lane_loads.sdc]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Find the budget reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the lane record
set record_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -max 400 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 550 [get_ports tri_ready]
set_output_delay {*}$outside -min 0 [get_ports tri_ready]

# Budget the lane result
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 600 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Budget the lane reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Budget the test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 440 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 440 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
