# Lane boundary timing, top's view against flat

set script_file [file normalize [info script]]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set lane_views [setting LANE_VIEWS build/cull_lane/views]

# Measure the slack of every boundary net
# A lane output is judged at its loads outside the lane and a lane input at
# its loads inside, so that both sides time the same paths whether the lane
# is a Liberty cell or a netlist. Each such load has the boundary net as its
# only fan-in. Clock nets are left to the flat clock check.
# Clock reconvergence pessimism removal is switched off, because OpenSTA's
# pin slack with it can read better than the worst path through the pin
# (198.1 ps against 163.4 ps for the path at u_lane_5/tri_ready, hold at SS
# in the view), and a path search for each pin takes too long flat.
proc boundary_rows {} {
  set ::sta_crpr_enabled 0
  set pins {}
  for {set k 0} {$k < 8} {incr k} {
    lappend pins {*}[get_pins u_lane_$k/*]
  }
  set rows {}
  foreach pin $pins {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set name [get_full_name $pin]
    regexp {^(u_lane_\d)/(.+)$} $name -> lane port
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      error "$name has direction $direction"
    }
    set class [expr {[regexp {^scan_(in|out)\[} $port] ? "scan" : $direction}]

    # Collect the loads on the far side
    set loads {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {![$other is_leaf] && ![$other is_top_level_port]} {
        continue
      }
      if {[sta::is_clock $other]} {
        set class clock
      }
      set inside [string match $lane/* [get_full_name $other]]
      if {[$other is_load] && $inside == ($direction eq "input")} {
        lappend loads $other
      }
    }
    $iterator finish

    # Take the worst slack over those loads
    set slacks {}
    foreach side {max min} {
      set worst none
      foreach load $loads {
        set slack [get_property $load slack_$side]
        if {$slack eq "INF"} {
          continue
        }
        if {![string is double -strict $slack]} {
          error "slack_$side of [get_full_name $load] reads $slack"
        }
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    lappend rows [list $name $class [get_full_name $net] {*}$slacks]
  }
  return $rows
}

# Time the top's view in a session of its own
# One session cannot link cull_lane both as a Liberty cell and as a module,
# so the flat session starts this one, once for the table and once for the
# paths of the worst nets.
if {[setting BOUNDARY_SIDE flat] eq "view"} {
  set mode [setting MODE func]
  set corner [string toupper [setting CORNER SS]]
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  set lane_lib $lane_views/cull_lane_[string tolower $corner].lib
  set top_verilog [setting TOP_VERILOG build/tbr/6_final.v]
  set top_spef [setting TOP_SPEF build/tbr/6_final.spef]
  set sram_lib [setting SRAM_LIB build/tbr/macro_lib/fakeregfile_64x64.lib]
  set sdc_file [setting FLAT_SDC constraints/tbr_$mode.sdc]
  set output [setting BOUNDARY_OUTPUT ""]
  set path_pins [setting BOUNDARY_PATHS ""]
  if {[catch {
    foreach file [list $lane_lib $top_verilog $top_spef $sram_lib $sdc_file] {
      if {![file readable $file]} {
        error "cannot read $file"
      }
    }

    # Read the flat session's cells and the lane model
    suppress_msg 1212
    puts "Reading $corner cells, $sram_lib and $lane_lib"
    foreach vt {LVT RVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      }
    }
    read_liberty $sram_lib
    read_liberty $lane_lib

    # Link the top with the lane models
    puts "Linking tbr from $top_verilog, reading $top_spef"
    read_verilog $top_verilog
    link_design tbr
    set modelled 0
    for {set k 0} {$k < 8} {incr k} {
      set lane [get_cells -quiet u_lane_$k]
      if {[llength $lane] == 1 && [get_property $lane liberty_cell] ne "NULL"} {
        incr modelled
      }
    }
    if {$modelled != 8} {
      error "$modelled of 8 lanes are linked to $lane_lib"
    }
    read_spef $top_spef

    # Read the constraints as the flat session does
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    puts "Reading $sdc_file"
    read_sdc $sdc_file
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports test_mode]
    }
    set_propagated_clock [all_clocks]

    # Write the table, or the paths of the named pins
    if {$path_pins eq ""} {
      set rows [boundary_rows]
      set file [open $output w]
      foreach row $rows {
        puts $file [join $row \t]
      }
      close $file
      puts "INFO [llength $rows] lane pins in $output"
    } else {
      set ::sta_crpr_enabled 0
      file delete $output
      foreach {pin side} $path_pins {
        report_checks -through [get_pins $pin] -path_delay $side -fields {cap slew} -digits 1 >> $output
      }
      puts "INFO paths in $output"
    }
  } message]} {
    puts "ERROR $message"
    exit 2
  }
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "INFO budget reference of [string map {, " at "} $name]"
  }
  puts "RESULT PASS"
  exit 0
}

# Run the view session and keep its log
proc run_view {log args} {
  global script_file
  set status [catch {exec env BOUNDARY_SIDE=view {*}$args \
    sta -threads 2 -no_init -no_splash -exit $script_file > $log 2>@1}]
  set file [open $log]
  set text [read $file]
  close $file
  if {$status || ![regexp -line {^RESULT PASS$} $text]} {
    set errors [regexp -all -inline -line {^ERROR.*$} $text]
    error "the view session failed, see $log ([join [lrange $errors 0 2] {; }])"
  }
  return $text
}

# Load the flat design
set check boundary_timing
source [file join [file dirname $script_file] flat_design.tcl]
set_propagated_clock [all_clocks]
set started [clock seconds]
if {[catch {boundary_rows} flat_rows]} {
  give_up "cannot time the lane pins flat: $flat_rows"
}
note "INFO [llength $flat_rows] lane pins timed flat in [expr {[clock seconds] - $started}] s"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  note "INFO flat budget reference of [string map {, " at "} $name]"
}

# Time the top's view
set table_file [file rootname $report_name]_view.tsv
set view_log [file rootname $report_name]_view.log
file delete $table_file
note "Timing the top's view with $lane_views/cull_lane_[string tolower $corner].lib"
set started [clock seconds]
if {[catch {run_view $view_log BOUNDARY_OUTPUT=$table_file} view_text]} {
  give_up $view_text
}
foreach line [regexp -all -inline -line {^INFO budget.*$} $view_text] {
  note [string map {"INFO " "INFO view "} $line]
}
note "INFO view timed in [expr {[clock seconds] - $started}] s"

# Read the view's table
set view [dict create]
set file [open $table_file]
foreach line [split [string trimright [read $file] \n] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    give_up "cannot parse $table_file: $line"
  }
  foreach slack [lrange $fields 3 4] {
    if {$slack ne "none" && ![string is double -strict $slack]} {
      give_up "cannot parse $table_file: $line"
    }
  }
  dict set view [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {[dict size $view] == 0} {
  give_up "$table_file lists no lane pin"
}

# Pair the lane pins of both sides
set unmatched {}
set clock_nets 0
set pairs {}
foreach row $flat_rows {
  lassign $row pin class net flat_setup flat_hold
  if {![dict exists $view $pin]} {
    lappend unmatched "$pin (flat only)"
    continue
  }
  lassign [dict get $view $pin] view_class view_net view_setup view_hold
  dict unset view $pin
  if {$view_class ne $class || $view_net ne $net} {
    lappend unmatched "$pin ($view_class on $view_net in the view, $class on $net flat)"
    continue
  }
  if {$class eq "clock"} {
    incr clock_nets
    continue
  }
  lappend pairs [list $pin $class $net $view_setup $flat_setup $view_hold $flat_hold]
}
foreach pin [dict keys $view] {
  lappend unmatched "$pin (view only)"
}
foreach item [lrange $unmatched 0 4] {
  note "INFO unmatched $item"
}
note "INFO [llength $pairs] boundary nets paired, $clock_nets clock nets left out"
figure boundary_pins_unmatched [llength $unmatched] 0

# Write every pair beside the report
set pairs_file [file rootname $report_name].tsv
set file [open $pairs_file w]
puts $file [join {pin class net view_setup flat_setup view_hold flat_hold} \t]
foreach pair $pairs {
  puts $file [join $pair \t]
}
close $file
note "INFO every boundary net in $pairs_file"

# Compare each check
# A path that the view misses counts as unbounded optimism. A view that reads
# worse than flat timing costs margin but hides no miss, so it is noted only.
set margin 10.0
set worst_pins {}
foreach check {setup hold} index {3 5} side {max min} {
  set compared {}
  set flat_only {}
  set view_only 0
  set idle 0
  foreach pair $pairs {
    lassign $pair pin class net
    set view_slack [lindex $pair $index]
    set flat_slack [lindex $pair [expr {$index + 1}]]
    if {$view_slack eq "none" && $flat_slack eq "none"} {
      incr idle
    } elseif {$view_slack eq "none"} {
      lappend flat_only [format "%s (%s), flat %.1f ps" $pin $net $flat_slack]
    } elseif {$flat_slack eq "none"} {
      incr view_only
    } else {
      lappend compared [list [expr {$view_slack - $flat_slack}] $class $pin $net $view_slack $flat_slack]
    }
  }
  set compared [lsort -real -decreasing -index 0 $compared]
  note "INFO $check: [llength $compared] nets timed on both sides, $idle on neither,\
    [llength $flat_only] flat only, $view_only in the view only"
  foreach item [lrange $flat_only 0 4] {
    note "INFO $check path missing from the view: $item"
  }
  figure boundary_${check}_paths_missing_from_view [llength $flat_only] 0

  # Report the worst nets of each class
  foreach class {output input scan} {
    set rows [lsearch -all -inline -index 1 -exact $compared $class]
    if {[llength $rows] == 0} {
      note "INFO $check $class: no net is timed on both sides"
      figure boundary_${check}_${class}_optimism_ps none $margin
      continue
    }
    set over 0
    foreach row $rows {
      if {[lindex $row 0] > $margin} {
        incr over
      }
    }
    note "INFO $check $class: [llength $rows] nets, $over of them more than $margin ps better in the view"
    foreach row [lrange $rows 0 [expr {max(2, min($over, 10)) - 1}]] {
      lassign $row difference - pin net view_slack flat_slack
      note [format "INFO %s %s %s (%s): view %.1f ps, flat %.1f ps, difference %+.1f ps" \
        $check $class $pin $net $view_slack $flat_slack $difference]
    }
    if {$over > 0} {
      lappend worst_pins [lindex $rows 0 2] $side
    }
    figure boundary_${check}_${class}_optimism_ps [lindex $rows 0 0] $margin
  }

  # Note the nets that read worse in the view
  set pessimistic {}
  foreach row [lreverse $compared] {
    if {[lindex $row 0] >= -$margin} {
      break
    }
    lappend pessimistic $row
  }
  note "INFO $check: [llength $pessimistic] nets more than $margin ps worse in the view"
  foreach row [lrange $pessimistic 0 2] {
    lassign $row difference class pin net view_slack flat_slack
    note [format "INFO %s %s %s (%s): view %.1f ps, flat %.1f ps, difference %+.1f ps" \
      $check $class $pin $net $view_slack $flat_slack $difference]
  }
}

# Write the paths of the worst nets on both sides
set paths_file [file rootname $report_name]_paths.rpt
set view_paths_file [file rootname $report_name]_view_paths.rpt
file delete $paths_file $view_paths_file
if {[llength $worst_pins] > 0} {
  foreach {pin side} $worst_pins {
    report_checks -through [get_pins $pin] -path_delay $side -fields {cap slew} -digits 1 >> $paths_file
  }
  if {[catch {run_view [file rootname $report_name]_view_paths.log \
        BOUNDARY_OUTPUT=$view_paths_file BOUNDARY_PATHS=$worst_pins} message]} {
    note "ERROR $message"
    incr failures
  } else {
    note "INFO paths of the worst nets in $paths_file (flat) and $view_paths_file (view)"
  }
}

finish
