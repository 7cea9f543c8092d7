# Scan flop swap

set build $::env(LANE_BUILD)
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each DFFHQN for the SDFH of the same drive and Vt
# The scan flop has two more pins, which dbInst swapMaster refuses, so each
# flop is rebuilt under its own name. SE takes the scan_en port and SI its own
# QN, which holds the captured value while scan_en is low. The chains are
# stitched by location after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}
set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master == "NULL"} {
    error "no scan flop $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Swapped $swapped flops to SDFH"
global_connect

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "Unswapped flop [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

# Record the count
file mkdir $build/reports
set report [open $build/reports/scan_swap.rpt w]
puts $report "swapped_flops $swapped"
close $report

write_db $build/3_scan.odb
