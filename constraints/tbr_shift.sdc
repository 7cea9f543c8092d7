# tbr scan shift mode

# Define the core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test inputs
# Select scan shift. test_mode opens the AXI clock gate, so the AXI registers shift on clk
# and no axi_clk is defined.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# Limit the clock slew
# Sign-off allows 60 ps at clock pins at TT. The limit binds at every corner,
# so a tree built to it at SS cannot fail at TT.
set_max_transition -clock_path 60 [all_clocks]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros
# The fakeregfile_64x64 Liberty is typical only, so it carries 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Find the budget reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Budget the functional ports
set other_inputs [get_ports {mc_valid mc_source[*] mc_data[*] rast_ready axi_phase s_axi_awvalid s_axi_awaddr[*]
    s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
    s_axi_arprot[*] s_axi_rready test_mode scan_en mbist_en}]
set_input_delay {*}$outside -max 4000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {mc_credit[*] mc_ready rast_valid rast_data[*] s_axi_awready s_axi_wready s_axi_bvalid
    s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] mbist_done mbist_fail}]
set_output_delay {*}$outside -max 4000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Bound the asynchronous resets
# Limit each reset pin to one core period up to its first synchronizer stage, so that it acts within
# three cycles, and cut its hold check. The zero input delay only gives check_setup a clocked arrival.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay -ignore_clock_latency 888.9 -from $reset_inputs
set_false_path -hold -from $reset_inputs
