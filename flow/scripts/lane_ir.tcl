# Cull lane static IR drop

set build $::env(LANE_BUILD)
set lib_corners {TT}
source [file dirname [info script]]/load_libraries.tcl
read_db $build/3_place.odb
read_sdc $::env(LANE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Apply power-virus activity
# Random-sign coefficients toggle every record bit with probability one half,
# and the lane is busy every cycle, so every net gets the same rate.
set_power_activity -global -activity 0.5
set_power_activity -input -activity 0.5
file mkdir $build/reports
tee -file $build/reports/lane_ir.rpt report_power

# Feed each rail over its M6 pins
set supply 0.7
set limit_mv [expr {0.004 * 0.63 * 1000}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach net {VDD VSS} {
  puts "Analyzing $net"
  unset -nocomplain log
  tee -file $build/reports/lane_ir.rpt -append -variable log \
    [list analyze_power_grid -net $net -source_type FULL -voltage_file $build/reports/lane_ir_$net.csv]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $log -> drop]} {
    error "no worst-case drop reported for $net"
  }
  set drop_mv [expr {$drop * 1000}]
  puts [format "%s worst drop %.2f mV, limit %.2f mV" $net $drop_mv $limit_mv]
  if {$drop_mv > $limit_mv} {
    incr failed
  }
}
if {$failed > 0} {
  puts "IR drop over the lane's share"
  exit 1
}
