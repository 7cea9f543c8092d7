# Flat clock insertion delay, skew and tree slew

set check flat_clock
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
set insertion_limit [setting INSERTION_LIMIT 600]
set skew_limit [setting SKEW_LIMIT 100]

# Propagate every clock and time the design
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Check that every clock rises at time zero
# The latency below is the arrival of the rising edge at a flop, which equals
# the insertion delay only for a clock whose first rising edge is at 0.
foreach clock [all_clocks] {
  set rise [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time rise]]
  if {abs($rise) > 1e-3} {
    give_up "clock [get_name $clock] rises at $rise ps"
  }
}

# Collect the latency at every flop
# SRAM clock pins are taken from an earlier tap and are no flops, so they
# are left out of both figures.
set late {}
set early {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [sta::Pin_instance $pin]
  if {[string match fakeregfile* [get_property $instance ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set arrival_early [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend late [list $arrival $name]
  lappend early [list $arrival_early $name]
}
if {[llength $late] == 0} {
  give_up "no flop sees a clock"
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
lassign [lindex $late end] latest latest_pin
lassign [lindex $late 0] earliest earliest_pin

# Split the latency by level
foreach entry $late {
  lassign $entry arrival name
  set group top
  regexp {^(u_lane_\d+)/} $name -> group
  dict lappend groups $group $arrival
}
note "INFO flops timed: [llength $late], on late arrivals with the SDC's derate"
foreach group [lsort -dictionary [dict keys $groups]] {
  set values [dict get $groups $group]
  note [format "INFO %-9s %6d flops, latency %.1f to %.1f ps" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
note [format "INFO latest %.1f ps at %s" $latest $latest_pin]
note [format "INFO earliest %.1f ps at %s" $earliest $earliest_pin]
note [format "INFO early arrivals %.1f to %.1f ps" [lindex $early 0 0] [lindex $early end 0]]
foreach name [lrange $unclocked 0 4] {
  note "INFO no clock at $name"
}

# Judge insertion delay and skew
# Skew is the spread of the late arrivals over all flops of both levels, so
# the derate is not counted twice against it.
figure unclocked_flops [llength $unclocked] 0
figure insertion_delay_ps $latest $insertion_limit
figure skew_ps [expr {$latest - $earliest}] $skew_limit

# Read the slew at every pin of the clock network
set pins [clock_network_pins]
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
note [format "INFO clock network: %d pins, worst slew %.1f ps at %s" [llength $pins] $worst_slew $worst_slew_pin]

# Judge the tree slew against the SDC's clock-path limit
# Every mode's SDC must set the limit, so a missing one fails the check.
if {[llength $clock_path_limits] == 0} {
  give_up "$sdc_file sets no set_max_transition -clock_path"
}
figure clock_tree_slew_ps $worst_slew [tcl::mathfunc::min {*}$clock_path_limits]

finish
