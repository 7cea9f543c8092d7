# Shared ORFS settings

export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Yosys maps every flop to DFFHQx4 unless it is barred, and that cell has no
# scan twin. The platform overwrites DONT_USE_CELLS, so flow.mk passes this
# list on the make command line.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Runs
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
