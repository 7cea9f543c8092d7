# tbr functional mode

# Define the core clock
set clk_period 888.9
create_clock -name clk -period $clk_period [get_ports clk]

# Derive the AXI clock
# Put axi_clk on GCLK with edges 1 2 5, the real gated pulse, since -divide_by 2 would claim a whole
# clk period high. The ICG has no arc from ENA, so OpenSTA takes its latency through CLK and never
# through the axi_phase register.
set gate_output [lsort -unique [get_pins -quiet {u_axi_clock_gate?u_cell/GCLK u_axi_clock_gate/u_cell/GCLK}]]
if {[llength $gate_output] != 1} {
    error "axi_clk: found [llength $gate_output] GCLK pins of u_axi_clock_gate/u_cell"
}
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} $gate_output

# Set the uncertainty
set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Hold the static test inputs
# The flow repairs the functional paths with test_mode and scan_en held, as
# sign-off does, and repairs the test modes in sessions of their own. mbist_en
# stays free, since BIST starts and ends with clk running: this mode times its
# path to the BIST request register against the port budget below.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set axi_outside [at_mean_arrival axi_clk]

# Budget the multicast bus
set bus_inputs [get_ports {mc_valid mc_source[*] mc_data[*]}]
set_input_delay {*}$outside -max 480 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

# Budget the credits
set credit_outputs [get_ports {mc_credit[*] mc_ready}]
set_output_delay {*}$outside -max 480 $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# Budget the rasterizer port
set_input_delay {*}$outside -max 320 [get_ports rast_ready]
set_input_delay {*}$outside -min 0 [get_ports rast_ready]
set raster_outputs [get_ports {rast_valid rast_data[*]}]
set_output_delay {*}$outside -max 320 $raster_outputs
set_output_delay {*}$outside -min 0 $raster_outputs

# Budget the AXI4-Lite port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set_input_delay {*}$axi_outside -max 800 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi_outside -max 800 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Budget the AXI phase
set_input_delay {*}$outside -max 180 [get_ports axi_phase]
set_input_delay {*}$outside -min -5 [get_ports axi_phase]

# Budget the test ports
# Give scan data and the test controls 100 ps outside. Scan data shifts at 10 ns,
# test_mode and scan_en are static, and mbist_en is the one control timed at
# speed. The chains of the east lanes reach the south edge across the whole top.
set test_inputs [get_ports {test_mode scan_en mbist_en scan_in[*]}]
set_input_delay {*}$outside -max 100 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -max 440 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Bound the asynchronous resets
# Limit each reset pin to one core period up to its first synchronizer stage, so that it acts within
# three cycles, and cut its hold check. The zero input delay only gives check_setup a clocked arrival.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay -ignore_clock_latency 888.9 -from $reset_inputs
set_false_path -hold -from $reset_inputs
