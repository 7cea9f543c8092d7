# Hand-off view check

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set lef_file $view_dir/$level.lef
set lib_file $view_dir/${level}_[string tolower $corner].lib
set failures 0

proc fail {message} {
  global failures level corner
  incr failures
  if {$failures <= 50} {
    puts "check_views: $level $corner FAIL $message"
  } elseif {$failures == 51} {
    puts "check_views: $level $corner further failures counted but not printed"
  }
}

proc note {message} {
  global level corner
  puts "check_views: $level $corner $message"
}

# Stop at a missing input
foreach name {VIEW_DB VIEW_SPEF VIEW_SDC VIEW_WORK} {
  if {![info exists ::env($name)]} {
    note "FAIL $name is not set"
    exit 1
  }
}
foreach path [list $lef_file $lib_file $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file readable $path]} {
    note "FAIL missing $path"
    exit 1
  }
}

# Allow 1% of a figure or 0.5 ps, whichever is larger
# This is signoff's bar for a committed view against a rebuilt one.
set bar_percent 1.0
set bar_ps 0.5
proc within_bar {view reference} {
  global bar_percent bar_ps
  set allowed [expr {max($bar_ps, abs($reference) * $bar_percent / 100.0)}]
  return [expr {abs($view - $reference) <= $allowed}]
}

# Pins within 5 nm
set pin_tolerance 0.005

# Parse the abstract
proc read_abstract {path} {
  set lef_pins {}
  set lef_size {}
  set lef_class {}
  set lef_macro {}
  set pin ""
  set layer ""
  set section ""
  set number 0
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|DATABASE MICRONS 1000) ;$} $line]} continue
    if {$line eq "UNITS" || $line eq "END UNITS" || $line eq "END LIBRARY"} continue
    if {[regexp {^MACRO (\S+)$} $line -> name]} {
      set lef_macro $name
    } elseif {[regexp {^FOREIGN (\S+) 0 0 ;$} $line -> name]} {
      if {$name ne $lef_macro} { fail "LEF line $number: FOREIGN $name in MACRO $lef_macro" }
    } elseif {[regexp {^CLASS (\S+) ;$} $line -> lef_class]} {
    } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
      set lef_size [list $width $height]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      set section pin
      dict set lef_pins $pin direction ""
      dict set lef_pins $pin rects {}
    } elseif {$section eq "pin" && [regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $line -> direction]} {
      dict set lef_pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^USE (SIGNAL|POWER|GROUND|CLOCK) ;$} $line -> use]} {
      dict set lef_pins $pin use $use
    } elseif {$line eq "PORT"} {
      if {$section ne "pin"} { fail "LEF line $number: PORT outside a PIN" }
      set section port
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
      if {$section eq "port"} {
        dict with lef_pins $pin {
          lappend rects [list $layer $x0 $y0 $x1 $y1]
        }
      } elseif {$section ne "obs"} {
        fail "LEF line $number: RECT outside a PORT or OBS"
      }
    } elseif {$line eq "END"} {
      if {$section eq "port"} {
        set section pin
      } elseif {$section eq "obs"} {
        set section ""
      } else {
        fail "LEF line $number: END without PORT or OBS"
      }
    } elseif {[regexp {^END (\S+)$} $line -> name]} {
      if {$section eq "pin" && $name eq $pin} {
        set section ""
      } elseif {$section eq "" && $name eq $lef_macro} {
        set section done
      } else {
        fail "LEF line $number: END $name out of place"
      }
    } elseif {$line eq "OBS"} {
      set section obs
    } else {
      fail "LEF line $number: unparsed: $line"
    }
  }
  close $stream
  return [list $lef_macro $lef_class $lef_size $lef_pins]
}

# Name the die edges that a pin shape touches
proc edges_of {rect width height} {
  global pin_tolerance
  lassign $rect layer x0 y0 x1 y1
  set found {}
  if {$x0 <= $pin_tolerance} { lappend found west }
  if {$x1 >= $width - $pin_tolerance} { lappend found east }
  if {$y0 <= $pin_tolerance} { lappend found south }
  if {$y1 >= $height - $pin_tolerance} { lappend found north }
  if {![llength $found]} { set found inside }
  return $found
}

proc check_abstract {} {
  global lef_file level pin_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [$die xMin]
  set die_y [$die yMin]
  set width [expr {([$die xMax] - $die_x) / double($dbu)}]
  set height [expr {([$die yMax] - $die_y) / double($dbu)}]

  note "reading $lef_file"
  lassign [read_abstract $lef_file] lef_macro lef_class lef_size lef_pins

  # Compare the outline
  if {$lef_macro ne $level} { fail "LEF macro is '$lef_macro', not $level" }
  if {$lef_class ne "BLOCK"} { fail "LEF class is '$lef_class', not BLOCK" }
  if {[llength $lef_size] != 2} {
    fail "LEF has no SIZE"
  } elseif {abs([lindex $lef_size 0] - $width) > $pin_tolerance || abs([lindex $lef_size 1] - $height) > $pin_tolerance} {
    fail "LEF outline [join $lef_size { x }] um, database die [format %.3f $width] x [format %.3f $height] um"
  }
  note "outline [format %.3f $width] x [format %.3f $height] um"

  # Compare each database pin with its LEF pin
  set checked 0
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $lef_pins $name]} {
      fail "port $name has no LEF pin"
      continue
    }
    set lef_pin [dict get $lef_pins $name]
    dict unset lef_pins $name
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    if {[dict get $lef_pin direction] ne $direction} {
      fail "$name is [dict get $lef_pin direction] in the LEF, $direction in the database"
    }
    set db_rects {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend db_rects [list [[$box getTechLayer] getName] \
          [expr {([$box xMin] - $die_x) / double($dbu)}] [expr {([$box yMin] - $die_y) / double($dbu)}] \
          [expr {([$box xMax] - $die_x) / double($dbu)}] [expr {([$box yMax] - $die_y) / double($dbu)}]]
      }
    }
    set lef_rects [dict get $lef_pin rects]
    if {![llength $db_rects]} {
      fail "$name has no shape in the database"
      continue
    }
    if {[llength $db_rects] != [llength $lef_rects]} {
      fail "$name has [llength $lef_rects] LEF shapes and [llength $db_rects] in the database"
      continue
    }
    set db_rects [lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 $db_rects]]]
    set lef_rects [lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 $lef_rects]]]
    foreach db_rect $db_rects lef_rect $lef_rects {
      if {[lindex $db_rect 0] ne [lindex $lef_rect 0]} {
        fail "$name is on [lindex $lef_rect 0] in the LEF, [lindex $db_rect 0] in the database"
        break
      }
      set db_edges [edges_of $db_rect $width $height]
      set lef_edges [edges_of $lef_rect $width $height]
      if {$db_edges ne $lef_edges} {
        fail "$name is on the $lef_edges edge in the LEF, $db_edges in the database"
        break
      }
      set offset 0.0
      foreach i {1 2 3 4} {
        set offset [expr {max($offset, abs([lindex $db_rect $i] - [lindex $lef_rect $i]))}]
      }
      if {$offset > $pin_tolerance} {
        fail "$name lies [format %.3f $offset] um from its database shape (LEF $lef_rect, database $db_rect)"
        break
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict incr sides "supply [$bterm getSigType] [lsort -unique [lmap rect $db_rects {lindex $rect 0}]]"
    } else {
      dict incr sides "[join [edges_of [lindex $db_rects 0] $width $height] -] [lindex $db_rects 0 0]"
    }
    incr checked
  }
  dict for {name lef_pin} $lef_pins {
    fail "LEF pin $name is no port of the database"
  }
  note "$checked pins compared with the database"
  foreach key [lsort [dict keys $sides]] {
    note "  pins on $key: [dict get $sides $key]"
  }
}

# Parse the timing model
# Every line must be a group, an attribute or a closing brace. The writer
# leaves the semicolon off the cell's area.
proc read_model {path} {
  set stack {}
  set model [dict create library "" cell "" pins {} loads {} arcs {} units {}]
  set templates [dict create]
  set number 0
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    incr number
    if {[regexp {^\s*$} $line]} continue
    set group [lindex $stack end]
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> type name]} {
      lappend stack [list $type $name]
      switch $type {
        library { dict set model library $name }
        cell { dict set model cell $name }
        bus - pin {
          set pin $name
          set kind $type
        }
        timing {
          set related ""
          set timing_type ""
          set arrival_mode ""
          set tables {}
        }
        default { set table_type $type; set table_template $name; set index {}; set values {} }
      }
    } elseif {[regexp {^\s*\}\s*;?\s*$} $line]} {
      if {![llength $stack]} {
        fail "Liberty line $number: unbalanced brace"
        break
      }
      set stack [lrange $stack 0 end-1]
      switch [lindex $group 0] {
        pin - bus {}
        timing {
          if {$timing_type eq ""} { fail "Liberty line $number: timing group of $pin without a timing_type" }
          if {$arrival_mode eq "earliest"} {
            set timing_type earliest_$timing_type
          }
          dict for {table_type table} $tables {
            dict set model arcs [list $pin $related $timing_type $table_type] $table
          }
        }
        lu_table_template {
          dict set templates $table_template $index
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          if {![llength $index] && [dict exists $templates $table_template]} {
            set index [dict get $templates $table_template]
          }
          if {[llength $index] > 1 && [llength $index] != [llength $values]} {
            fail "Liberty line $number: $table_type of $pin has [llength $values] values for [llength $index] indices"
          }
          dict set tables $table_type [list $index $values]
        }
      }
    } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$} $line -> key value]} {
      switch $key {
        direction {
          if {$kind eq "pin"} { dict set model pins $pin $value }
        }
        capacitance {
          if {$kind eq "pin"} { dict set model loads $pin $value }
        }
        related_pin { set related $value }
        timing_type {
          if {$value ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            fail "Liberty line $number: timing_type $value is not handled"
          }
          set timing_type $value
        }
        time_unit - capacitive_load_unit { dict set model units $key $value }
      }
    } elseif {[regexp {^\s*area\s*:\s*[-+0-9.eE]+\s*;?\s*$} $line]} {
    } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
      switch $key {
        index_1 { set index [split [string map {\" "" " " ""} $value] ,] }
        mode {
          lassign [split [string map {\" "" " " ""} $value] ,] definition arrival_mode
          if {$definition ne "arrival" || $arrival_mode ni {latest earliest}} {
            fail "Liberty line $number: mode $value is not handled"
          }
        }
        values { set values [split [string map {\" "" " " ""} $value] ,] }
        capacitive_load_unit { dict set model units $key [string map {" " ""} $value] }
      }
    } else {
      fail "Liberty line $number: unparsed: [string trim $line]"
    }
  }
  close $stream
  if {[llength $stack]} { fail "Liberty ends inside [lindex $stack end 0]" }
  return $model
}

# Look a delay up on its load axis, as OpenSTA does between and beyond points
proc table_at {table load} {
  lassign $table index values
  if {[llength $index] < 2} { return [lindex $values 0] }
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $index [expr {$i + 1}]]} { incr i }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Compare one figure with the bar and keep the worst difference
proc compare {what view reference} {
  global worst
  set difference [expr {$view - $reference}]
  if {abs($difference) > [lindex $worst 0]} {
    set worst [list [expr {abs($difference)}] $what]
  }
  if {![within_bar $view $reference]} {
    fail "$what: view [format %.2f $view] ps, STA [format %.2f $reference] ps"
    return 0
  }
  return 1
}

# Find the worst setup and hold margins from one input edge
# A margin is the data delay against the capture clock's latency plus the
# register's own check, the figure that write_timing_model keeps per port.
proc input_margins {port edge port_clocks} {
  set found {}
  set ends [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 200 -endpoint_path_count 1]
  foreach path_end $ends {
    if {![$path_end is_check] && ![$path_end is_path_delay]} continue
    set clock [get_name [$path_end target_clk]]
    if {![dict exists $port_clocks $clock]} {
      dict incr found internal
      continue
    }
    set clock_edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
    set data [ps [$path_end data_arrival_time]]
    set latency [ps [$path_end target_clk_delay]]
    set check [ps [$path_end margin]]
    if {[$path_end check_role] eq "setup"} {
      set key [list [dict get $port_clocks $clock] setup_$clock_edge]
      set margin [expr {$data - $latency + $check}]
    } else {
      set key [list [dict get $port_clocks $clock] hold_$clock_edge]
      set margin [expr {$latency - $data + $check}]
    }
    if {![dict exists $found $key] || $margin > [dict get $found $key]} {
      dict set found $key $margin
    }
  }
  return $found
}

proc check_model {} {
  global lib_file level corner worst
  note "reading $lib_file"
  set model [read_model $lib_file]
  if {[dict get $model library] ne "${level}_[string tolower $corner]"} {
    fail "Liberty library is '[dict get $model library]', not ${level}_[string tolower $corner]"
  }
  if {[dict get $model cell] ne $level} { fail "Liberty has no cell $level" }
  set units [dict get $model units]
  if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ps"} { fail "Liberty time unit is not 1ps" }
  if {![dict exists $units capacitive_load_unit] || [dict get $units capacitive_load_unit] ne "1,fF"} {
    fail "Liberty capacitance unit is not 1 fF"
  }
  set arcs [dict get $model arcs]
  set lib_pins [dict get $model pins]
  set arc_types {}
  foreach arc [dict keys $arcs] {
    dict set arc_types [lindex $arc 0] [lindex $arc 2] 1
  }

  # Give every port input delay 0 and no external load
  set_input_delay 0 -clock [get_clocks clk] [all_inputs -no_clocks]
  set_output_delay 0 -clock [get_clocks clk] [all_outputs]
  set_load 0 [all_outputs]

  # Map each clock to its port
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        dict set port_clocks [get_name $clock] [get_full_name $source]
      }
    }
  }
  note "clocks at ports: $port_clocks"

  # Compare ports and directions
  set ports [get_ports *]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $lib_pins $name]} {
      fail "port $name has no Liberty pin"
    } elseif {$direction in {power ground}} {
      note "supply port $name is an [dict get $lib_pins $name] pin in the Liberty"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      fail "$name is [dict get $lib_pins $name] in the Liberty, $direction in the netlist"
    }
    dict unset lib_pins $name
  }
  dict for {name direction} $lib_pins {
    fail "Liberty pin $name is no port of the netlist"
  }

  # Clock latency at each clock port
  # Count the macros' own clock-tree arcs in, as the top's writer does, so
  # that the figure is the latency to every register, inside the lanes too.
  set worst {0 none}
  set latency_arcs 0
  dict for {clock clock_port} $port_clocks {
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 5
    set text [sta::redirect_string_end]
    set found {}
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from edge]} continue
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high] && $edge ne ""} {
        dict set found $edge [list $low $high]
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $found $edge]} {
        fail "STA gives no $edge latency of $clock"
        continue
      }
      lassign [dict get $found $edge] low high
      foreach {type reference} [list min_clock_tree_path $low max_clock_tree_path $high] {
        set key [list $clock_port "" $type cell_$edge]
        if {![dict exists $arcs $key]} {
          fail "Liberty has no $type $edge at $clock_port"
          continue
        }
        compare "$clock_port $type $edge" [table_at [dict get $arcs $key] 0] $reference
        dict unset arcs $key
        incr latency_arcs
      }
    }
  }
  note "clock latency: $latency_arcs figures, worst difference [format %.3f [lindex $worst 0]] ps at [lindex $worst 1]"

  # Setup and hold from every input
  # A check tabulated by the input's slew is measured at each slew of its
  # table with the SDC's derates, as the lane's writer measures it. A scalar
  # check is the writer's own, at a sharp edge and without derates.
  set worst {0 none}
  set count 0
  set internal 0
  set inputs [all_inputs -no_clocks]
  set slews {}
  foreach arc [dict keys $arcs] {
    lassign [dict get $arcs $arc] index
    if {[lindex $arc 3] in {rise_constraint fall_constraint} && [llength $index] > 1} {
      lappend slews {*}$index
    }
  }
  set slews [lsort -real -unique $slews]
  set tabulated [expr {[llength $slews] > 0}]
  if {$tabulated} {
    note "input checks tabulated at [join $slews {, }] ps, measured with the derates: [join $::sdc_derates {; }]"
    foreach line $::sdc_derates {
      eval $line
    }
  } else {
    set slews {0}
  }
  set total [expr {[llength $inputs] * [llength $slews]}]
  set done 0
  set measured {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set margins [input_margins $port $edge $port_clocks]
        dict for {key margin} $margins {
          if {$key eq "internal"} {
            incr internal $margin
            continue
          }
          lassign $key clock_port timing_type
          set arc [list $name $clock_port $timing_type ${edge}_constraint]
          if {![dict exists $arcs $arc]} {
            fail "Liberty has no $timing_type $edge arc at $name"
            continue
          }
          set table [dict get $arcs $arc]
          set position [lsearch -real -exact [lindex $table 0] $slew]
          if {$tabulated && $position < 0} {
            fail "$name $timing_type $edge is not tabulated at $slew ps"
            continue
          } elseif {$tabulated} {
            compare "$name $timing_type $edge at $slew ps" [lindex $table 1 $position] $margin
          } else {
            compare "$name $timing_type $edge" [table_at $table 0] $margin
          }
          dict set measured $arc 1
          incr count
        }
      }
      incr done
      if {$done % 500 == 0 || $done == $total} {
        note "inputs [format %5d $done] of $total at each slew, $count setup and hold figures compared"
      }
    }
  }
  unset_timing_derate
  set_input_transition 0 $inputs
  foreach arc [dict keys $measured] {
    dict unset arcs $arc
  }
  if {$internal} {
    note "[format %6d $internal] input paths end at internal clocks, which have no arc"
  }
  note "setup and hold: $count figures, worst difference [format %.3f [lindex $worst 0]] ps at [lindex $worst 1]"

  # Clock to output at the port's own load
  # The lane's views give each output its earliest arc beside the latest,
  # which is compared with the earliest path from a register.
  set worst {0 none}
  set outputs [all_outputs]
  set total [llength $outputs]
  set done 0
  set count 0
  set earliest_count 0
  set launch_pins [all_registers -clock_pins]
  dict for {clock clock_port} $port_clocks {
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $port -path_delay max -group_path_count 1]
        if {![llength $ends]} continue
        set reference [ps [[lindex $ends 0] data_arrival_time]]
        set arc [list $name $clock_port rising_edge cell_$edge]
        if {![dict exists $arcs $arc]} {
          fail "Liberty has no rising_edge $edge arc at $name"
          continue
        }
        set load [dict get $model loads $name]
        compare "$name clock to output $edge" [table_at [dict get $arcs $arc] $load] $reference
        dict unset arcs $arc
        incr count
        if {$level ne "cull_lane"} continue
        set arc [list $name $clock_port earliest_rising_edge cell_$edge]
        if {![dict exists $arcs $arc]} {
          fail "Liberty has no earliest rising_edge $edge arc at $name"
          continue
        }
        set ends [find_timing_paths -from $launch_pins -${edge}_to $port -path_delay min -group_path_count 1]
        if {![llength $ends]} {
          fail "$name has an earliest $edge arc and no path from a register"
          continue
        }
        set reference [ps [[lindex $ends 0] data_arrival_time]]
        compare "$name earliest clock to output $edge" [table_at [dict get $arcs $arc] $load] $reference
        dict unset arcs $arc
        incr earliest_count
      }
      incr done
      if {$done % 100 == 0 || $done == $total} {
        note "outputs [format %4d $done] of $total, $count clock-to-output figures compared"
      }
    }
  }
  note "clock to output: $count latest and $earliest_count earliest figures, worst difference [format %.3f [lindex $worst 0]] ps at [lindex $worst 1]"

  # Arcs that the STA did not find
  dict for {arc table} $arcs {
    lassign $arc pin related timing_type table_type
    fail "Liberty $timing_type $table_type at $pin has no path in the STA"
  }

  check_port_arcs $arc_types [dict values $port_clocks]
}

# Join bus bits into ranges, as in rast_data[131..255]
proc port_ranges {names} {
  set bits {}
  set ranges {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      dict lappend bits $bus $index
    } else {
      lappend ranges $name
    }
  }
  dict for {bus indices} $bits {
    set runs {}
    foreach index [lsort -integer $indices] {
      if {[llength $runs] && $index == [lindex $runs end end] + 1} {
        lset runs end end $index
      } else {
        lappend runs [list $index $index]
      }
    }
    foreach run $runs {
      lassign $run first last
      if {$first == $last} {
        lappend ranges "$bus\[$first\]"
      } else {
        lappend ranges "$bus\[$first..$last\]"
      }
    }
  }
  return [join $ranges ", "]
}

# Find the tie cell that holds an output constant
# Follow single-input cells back from the port to a cell without a signal
# input. Nothing is returned if the chain branches.
proc tie_source {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![llength $inputs]} {
      return [[$inst getMaster] getName]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the inputs whose hold check the SDC cuts
# write_sdc gives the session's exceptions, after every Tcl variable of the
# SDC is resolved.
proc hold_cut_inputs {} {
  global level corner
  set path $::env(VIEW_WORK)/${level}_${corner}_session.sdc
  write_sdc $path
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^set_false_path\s} $line] || [regexp {\s-(setup|to|through|rise_to|fall_to)\M} $line]} continue
    if {![regexp {\s-hold\M} $line]} continue
    foreach {match name} [regexp -all -inline {get_ports \{?([^\]\}]+)\}?\]} $line] {
      lappend found {*}$name
    }
  }
  return $found
}

# Require arcs at every signal port
# An input needs setup and hold, an output clock to output. Exempt are the
# inputs that set_case_analysis holds or that drive no cell, the outputs
# that a tie cell drives, and the hold of inputs whose hold the SDC cuts.
proc check_port_arcs {arc_types clock_ports} {
  set hold_cut [hold_cut_inputs]
  set exempt {}
  set checked 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} continue
    set types [expr {[dict exists $arc_types $name] ? [dict keys [dict get $arc_types $name]] : {}}]
    set pin [sta::get_port_pin $port]
    set case_value [sta::pin_case_logic_value $pin]
    incr checked
    if {$direction eq "input"} {
      if {$case_value in {0 1}} {
        dict lappend exempt "held at $case_value by set_case_analysis" $name
        continue
      }
      set bterm [[ord::get_db_block] findBTerm $name]
      if {[$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} {
        dict lappend exempt "unused, drives no cell" $name
        continue
      }
      set missing {}
      if {![llength [lsearch -all -glob $types setup_*]]} {
        lappend missing setup
      }
      if {$name in $hold_cut} {
        dict lappend exempt "no hold arc, hold cut by set_false_path -hold" $name
      } elseif {![llength [lsearch -all -glob $types hold_*]]} {
        lappend missing hold
      }
      if {[llength $missing]} {
        fail "input $name has no [join $missing { or }] arc"
      }
    } else {
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} {
        set tie [tie_source $name]
        if {$tie ne ""} {
          dict lappend exempt "constant $value from $tie" $name
          continue
        }
      }
      if {"rising_edge" ni $types} {
        fail "output $name has no clock-to-output arc"
      }
    }
  }
  dict for {reason names} $exempt {
    note "exempt, $reason: [port_ranges $names]"
  }
  note "port arcs: $checked signal ports checked, [llength [concat {*}[dict values $exempt]]] exemptions"
}

# Load this corner's cells and the level
note "loading [file tail $::env(VIEW_DB)] at $corner"
if {$level eq "tbr"} {
  read_db $::env(VIEW_DB)
  set ::env(TOP_CORNER) $corner
  source [file dirname [info script]]/../flow/scripts/top_libs.tcl
} else {
  set lib_corners [list $corner]
  source [file dirname [info script]]/../flow/scripts/load_libraries.tcl
  read_db $::env(VIEW_DB)
}

# Read the SDC without port drivers, loads and port delays
# The views are written without them, and their delay arcs without derates,
# which write_timing_model sets aside while it measures.
set ::clock_tree_built 1
set ::writing_timing_model 1
file mkdir $::env(VIEW_WORK)
set constraints $::env(VIEW_WORK)/${level}_$corner.sdc
set source [open $::env(VIEW_SDC)]
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|source\s.*_loads\.sdc)} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $constraints

# Keep the SDC's derates for the tabulated input checks
# write_sdc gives them as the session holds them.
write_sdc $::env(VIEW_WORK)/${level}_${corner}_derates.sdc
set stream [open $::env(VIEW_WORK)/${level}_${corner}_derates.sdc]
set ::sdc_derates [regexp -all -inline -line {^set_timing_derate\s.*$} [read $stream]]
close $stream
unset_timing_derate

# Time generated clocks' registers against their master
# The top's writer deletes axi_clk, so that its AXI ports get arcs against clk.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    note "deleting generated clock [get_name $clock]"
    delete_generated_clock $clock
  }
}
set_propagated_clock [all_clocks]
note "reading [file tail $::env(VIEW_SPEF)]"
read_spef $::env(VIEW_SPEF)

# Check the abstract once, with the slow corner
if {$corner eq "SS"} {
  check_abstract
}
check_model

if {$failures} {
  note "FAILED with $failures mismatches"
  exit 1
}
note "passed"
