# Cull lane placement gate

set build $::env(LANE_BUILD)
source [file dirname [info script]]/load_libraries.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set failures {}

# Read the SDC
# OpenSTA only warns when a name matches nothing, so every STA warning or
# error from read_sdc fails the gate.
puts "Checking constraints"
if {[catch {tee -variable sdc_log [list read_sdc $::env(LANE_SDC)]} message]} {
  lappend failures "read_sdc stopped: $message"
  set sdc_log ""
}
foreach line [split $sdc_log \n] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    lappend failures "SDC: [string trim $line]"
  }
}

# Look for unconstrained endpoints and unclocked registers
puts "Checking timing setup"
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Check that every instance is placed and legal
puts "Checking placement"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lappend failures "$unplaced instances are not placed"
}
if {[catch {tee -variable placement_log {check_placement -verbose}} message]} {
  lappend failures "check_placement: $message"
}

# Count supply pins without a net
puts "Checking supply connections"
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins have no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Report
file mkdir $build/reports
set report [open $build/reports/lane_checks_[file rootname [file tail $::env(LANE_SDC)]].rpt w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  close $report
  puts "Placement gate failed with [llength $failures] findings"
  exit 1
}
puts $report "PASS"
close $report
puts "Placement gate passed"
