# tbr scan shift mode for chip timing

# Hold every clock gate's SE pin at 0
# In shift, test_mode holds SE at 1, which makes the condition of the gate's
# falling-only CLK to GCLK arc true. OpenSTA then disables the gate's default
# arc, so no rising edge of clk passes and every register behind a gate is
# left without a clock. The gate is transparent in shift either way. SE is set
# before the shift SDC is read, so that its mean clock arrival counts these
# registers too. OpenSTA warns once per gate that the value differs from the
# propagated 1.
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gate_cells]} {
    error "tbr_shift_integration.sdc: found no ICG clock gate cell"
}
set_case_analysis 0 [get_pins -of_objects $gate_cells -filter "lib_pin_name == SE"]

# Read the shift constraints
source [file join [file dirname [info script]] tbr_shift.sdc]
