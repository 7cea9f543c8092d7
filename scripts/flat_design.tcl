# Flat design for one mode and corner

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set mode [setting MODE func]
set corner [string toupper [setting CORNER SS]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set lane_verilog [setting LANE_VERILOG build/cull_lane/6_final.v]
set top_verilog [setting TOP_VERILOG build/tbr/6_final.v]
set lane_spef [setting LANE_SPEF build/cull_lane/6_final.spef]
set top_spef [setting TOP_SPEF build/tbr/6_final.spef]
set sram_lib [setting SRAM_LIB build/tbr/macro_lib/fakeregfile_64x64.lib]
set sdc_file [setting FLAT_SDC constraints/tbr_$mode.sdc]
set report_root [setting REPORT_ROOT build]
set lane_count 8
set failures 0

# Open the report
proc open_report {check} {
  global report_root mode corner report_file report_name
  file mkdir $report_root/flat/reports
  set report_name $report_root/flat/reports/${check}_${mode}_[string tolower $corner].rpt
  set report_file [open $report_name w]
  note "$check, mode $mode, corner $corner"
}

# Print a line to the log and the report
proc note {text} {
  global report_file
  puts $text
  puts $report_file $text
  flush $report_file
}

# Judge one figure
# A value that is not a number fails, so that a report that could not be
# parsed never passes.
proc figure {name value limit {sense max}} {
  global failures mode corner
  set name ${name}_${mode}_[string tolower $corner]
  if {![string is double -strict $value] || ![string is double -strict $limit]} {
    set verdict FAIL
  } elseif {$sense eq "max"} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  } elseif {$sense eq "min"} {
    set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
  } else {
    set verdict [expr {$value == $limit ? "PASS" : "FAIL"}]
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  note "FIGURE $name $value $limit $verdict"
}

# Stop when the check cannot run
proc give_up {text} {
  note "ERROR $text"
  note "RESULT FAIL (could not run)"
  exit 2
}

# Close the report with the verdict
proc finish {} {
  global failures report_name
  if {$failures > 0} {
    note "RESULT FAIL ($failures figures missed)"
    puts "Report: $report_name"
    exit 1
  }
  note "RESULT PASS"
  puts "Report: $report_name"
  exit 0
}

# Run a command and keep its messages
proc captured {command {echo 1}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
  if {$status} {
    error $message
  }
  return $text
}

open_report $check

# Check the inputs
if {$mode ni {func shift mbist}} {
  give_up "unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
  give_up "unknown corner $corner"
}
foreach file [list $lane_verilog $top_verilog $lane_spef $top_spef $sram_lib $sdc_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# Read the cells of one corner
# Only one corner is loaded, because the latency of a generated clock mixes
# corners when several are. The releases are the flow's, since FF has two
# SIMPLE RVT files.
suppress_msg 1212
note "Reading $corner cells, $sram_lib (typical only, derated by the SDC)"
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file readable $lib]} {
      give_up "cannot read $lib"
    }
    if {[catch {read_liberty $lib} message]} {
      give_up "read_liberty $lib: $message"
    }
  }
}
if {[catch {read_liberty $sram_lib} message]} {
  give_up "read_liberty $sram_lib: $message"
}

# Link both levels
note "Linking tbr with $lane_verilog and $top_verilog"
foreach netlist [list $lane_verilog $top_verilog] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "read_verilog $netlist: $message"
  }
}
if {[catch {captured {link_design tbr}} message]} {
  give_up "link_design tbr: $message"
}

# Find cells left as black boxes
# Taps, fill and decap cells have no Liberty model and are expected here.
set black_boxes {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|DECAP|FILLER)} [get_property $cell ref_name]]} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
set linked_lanes 0
for {set k 0} {$k < $lane_count} {incr k} {
  set lane [get_cells -quiet u_lane_$k]
  if {[llength $lane] == 1 && [get_property $lane is_hierarchical] && [llength [get_cells -quiet u_lane_$k/*]] > 0} {
    incr linked_lanes
  }
}
note "INFO $leaf_count leaf cells, [llength $black_boxes] black boxes: [lrange $black_boxes 0 4]"
figure lanes_linked $linked_lanes $lane_count equal
figure black_box_cells [llength $black_boxes] 0
if {$linked_lanes != $lane_count || [llength $black_boxes] > 0} {
  give_up "the flat design is not linked"
}

# Read the parasitics
# Read the top SPEF before the lanes. A lane's port net is added to the
# parasitics of the top net it joins, and a later read of the top replaces
# those parasitics, which drops the lane part of every boundary net.
note "Reading $top_spef, and $lane_spef into u_lane_0 to u_lane_[expr {$lane_count - 1}]"
set spef_text ""
if {[catch {
  append spef_text [captured {read_spef $top_spef} 0]
  for {set k 0} {$k < $lane_count} {incr k} {
    append spef_text [captured {read_spef -path u_lane_$k $lane_spef} 0]
  }
} message]} {
  give_up "read_spef: $message"
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_text]
foreach line [lrange $spef_warnings 0 4] {
  note "SPEF $line"
}
set annotation [captured {report_parasitic_annotation -report_unannotated} 0]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated driver_list partial]} {
  give_up "cannot parse report_parasitic_annotation"
}

# Leave out drivers that drive nothing
# Dummy clock-tree loads, some tie cells and unused input ports have no load,
# so no SPEF holds their nets. An input port is listed by its own name, which
# get_pins does not find, so its net is checked instead.
set floating 0
foreach name [split [string trim $driver_list] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && ([sta::Pin_net $pin] eq "NULL"
      || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] <= 1)} {
    incr floating
  } elseif {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1
      && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    incr floating
  }
}
note "INFO $unannotated drivers without parasitics, $floating of them with no load"
figure spef_warnings [llength $spef_warnings] 0
figure unannotated_drivers [expr {$unannotated - $floating}] 0
figure partially_annotated_drivers $partial 0

# Record clock-path transition limits
# The wrapper sees every set_max_transition of the SDC, because OpenSTA keeps
# no query for a clock-path limit.
set clock_path_limits {}
rename ::sta::set_max_transition ::sta::set_max_transition_sdc
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lindex $args end-1]
  }
  uplevel 1 [list ::sta::set_max_transition_sdc {*}$args]
}
catch {rename ::set_max_transition {}}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

# Read the top's constraints as sign-off does
# The clock tree is built in the final netlists, so the port budgets take
# their reference pin from the propagated tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
note "Reading $sdc_file"
if {[catch {captured {read_sdc $sdc_file}} sdc_text]} {
  give_up "read_sdc $sdc_file: $sdc_text"
}

# Lift the test_mode case in shift mode
# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, so every flop behind a gate would read as unclocked. In shift mode the
# gates pass clk unchanged, which is what the lifted case leaves.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set unmatched [regexp -all -inline -line {^Warning.*not found.*$} $sdc_text]
foreach line $unmatched {
  note "SDC $line"
}
figure sdc_unmatched_objects [llength $unmatched] 0
if {[llength [all_clocks]] == 0} {
  give_up "$sdc_file defines no clock"
}
