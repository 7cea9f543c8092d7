# Top final database and views

set build $::env(TOP_BUILD)
set scripts [file dirname [info script]]
read_db $build/5_9_vt_swap.odb
source $scripts/top_libs.tcl
source $scripts/stage_report.tcl
source $scripts/rename_nets.tcl
source $platform_dir/setRC.tcl

# Fill the empty sites
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction
rename_clashing_nets
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# Extract and report
# M8 and M9 carry no signal, so their missing resistance does not matter here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# Report on the written SPEF
# Timing on the parasitics that extract_parasitics leaves in the session put
# the top's flops at about 330 ps at SS, against about 600 ps from the same
# SPEF read back, which is what sign-off reads. The final report of the
# second run read -241.3 ps of setup and -46.7 ps of hold so.
read_spef $build/6_final.spef

# Read the constraints on the written SPEF
# The budget reference is the register nearest the mean clock arrival when
# the SDC is read, as in sign-off, which reads its SPEF first.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_stage $build/reports/top_final.rpt
count_instances $build/reports/top_final.rpt

# Save a picture of the routed top
save_image -resolution 0.5 -display_option {Instances/Physical/* false} $build/reports/top_final.png
