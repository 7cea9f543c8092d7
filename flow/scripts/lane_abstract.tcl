# Cull lane abstract and timing view

set build $::env(LANE_BUILD)
set corner $::env(LANE_CORNER)
set output $::env(LANE_VIEW_DIR)
file mkdir $output

# Load one corner only
# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which hides hold misses at the top.
set lib_corners [list $corner]
source [file dirname [info script]]/load_libraries.tcl
set stage [expr {[info exists ::env(LANE_VIEW_STAGE)] ? $::env(LANE_VIEW_STAGE) : "6_final"}]
read_db $build/$stage.odb

# Read the SDC without port drivers
# write_timing_model counts a port's driving cell into every arc, and the
# top drives these pins from its own cells, so a copy without
# set_driving_cell is read. The copy still reads the output loads from
# beside the original.
set ::writing_timing_model 1
set ::clock_tree_built [expr {$stage eq "6_final"}]
set source [open $::env(LANE_SDC)]
set constraints [open $output/model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $constraints [string map [list {[info script]} $::env(LANE_SDC)] $line]
  }
}
close $source
close $constraints
read_sdc $output/model_$corner.sdc

# Take the tree and parasitics from the routed lane
# The placed lane has neither, and its views serve only the top's runs
# through placement.
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Write the delay arcs
# write_timing_model leaves the derates out, which is right for the
# clock-to-output arcs, since the top derates the lane's cell arcs.
set view_name [dict get {SS ss TT tt FF ff} $corner]
set model_file $output/model_$view_name.lib
write_timing_model -library_name cull_lane_$view_name -cell_name cull_lane $model_file

# Measure setup and hold at each input slew
# The writer gives each input one check, at a sharp edge and without the
# derates. The top drives the record and scan inputs with up to 235 ps of
# slew, and no timer derates a check, so that check read up to 61 ps better
# than flat timing at SS. Each check is measured here with the SDC's derates,
# as the data delay against the capture clock's latency plus the register's
# own check, and tabulated by the input's slew.
set input_slews {5 40 80 160 320}
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock [get_clocks clk] $inputs
set checks [dict create]
foreach slew $input_slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set found [dict create]
      set ends [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 200 -endpoint_path_count 1]
      foreach path_end $ends {
        if {![$path_end is_check] || [get_name [$path_end target_clk]] ne "clk"} {
          continue
        }
        if {[[$path_end target_clk_edge] transition] ne "^"} {
          error "$name reaches a falling-edge register"
        }
        set data [expr {[$path_end data_arrival_time] * 1e12}]
        set latency [expr {[$path_end target_clk_delay] * 1e12}]
        set check [expr {[$path_end margin] * 1e12}]
        if {[$path_end check_role] eq "setup"} {
          set type setup_rising
          set margin [expr {$data - $latency + $check}]
        } else {
          set type hold_rising
          set margin [expr {$latency - $data + $check}]
        }
        if {![dict exists $found $type] || $margin > [dict get $found $type]} {
          dict set found $type $margin
        }
      }
      dict for {type margin} $found {
        dict lappend checks $name $type $edge $margin
      }
    }
  }
  puts "Measured the input checks at $slew ps"
}

# Measure how much earlier each output switches in the min analysis
# The writer keeps only the latest path. The min analysis takes the low end
# of each register clock pin's capacitance range, so the lane's tree and
# output paths are earlier there: at SS the top's view put res_valid 19 ps
# later in hold than flat timing. The difference is measured at the port's
# own load, without derates like the writer's tables, since the top derates
# the lane's arcs. A set_load on the port would not do here, because the
# timer then keeps the SDC's load below it and drops the port's wire above.
proc earliest_shift {pin} {
  global launch_pins
  set port [get_ports $pin]
  set shift [dict create]
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      set ends [find_timing_paths -from $launch_pins -${edge}_to $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        error "$pin has no $side $edge path from a register"
      }
      lappend arrivals [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
    }
    dict set shift cell_$edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
    dict set shift ${edge}_transition [expr {[get_property $port slew_min_$edge] / [get_property $port slew_max_$edge]}]
  }
  return $shift
}

# Write a writer's clock-to-output group as the latest arc, and the
# earliest arc beside it
# The earliest delays are the writer's less the measured difference, and
# its transitions are scaled by the ratio of the min and max slews. Both
# arcs are active in every mode, so a timer takes the later one for setup
# and the earlier one for hold.
proc write_output_arcs {view pin group} {
  set shift [earliest_shift $pin]
  set table ""
  set tables [dict create]
  foreach line $group {
    puts $view $line
    if {[regexp {^(\s*)timing_type\s*:\s*rising_edge\s*;} $line -> indent]} {
      puts $view "${indent}mode(arrival, \"latest\");"
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $line -> table template]} {
      dict set tables $table template $template
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
      dict set tables $table index $index
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      dict set tables $table values [lmap value [split $values ,] {string trim $value}]
    }
  }
  puts $view "      timing() \{"
  puts $view "        related_pin : \"clk\";"
  puts $view "        timing_type : rising_edge;"
  puts $view "        mode(arrival, \"earliest\");"
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    if {![dict exists $tables $table values] || ![dict exists $tables $table index]} {
      error "the clock-to-output group of $pin has no $table table"
    }
    set change [dict get $shift $table]
    if {[string match cell_* $table]} {
      set values [lmap value [dict get $tables $table values] {format %.5f [expr {$value - $change}]}]
    } else {
      set values [lmap value [dict get $tables $table values] {format %.5f [expr {$value * $change}]}]
    }
    puts $view "        $table\([dict get $tables $table template]) \{"
    puts $view "          index_1(\"[dict get $tables $table index]\");"
    puts $view "          values(\"[join $values {, }]\");"
    puts $view "        \}"
  }
  puts $view "      \}"
}

unset_timing_derate
set launch_pins [all_registers -clock_pins]

# Gather each input's tables
set tables [dict create]
dict for {name entries} $checks {
  set pin_tables [dict create]
  foreach {type edge margin} $entries {
    dict lappend pin_tables [list $type $edge] $margin
  }
  dict set tables $name $pin_tables
}

# Write the view with the tabulated checks in place of the writer's
# Each input's setup_rising and hold_rising groups are replaced, and an
# input must have the same checks on both sides. Each output gets its
# earliest arc.
set template_index [join [lmap slew $input_slews {format %.5f $slew}] ", "]
set source [open $model_file]
set lines [split [string trimright [read $source] \n] \n]
close $source
set view [open $output/cull_lane_$view_name.lib w]
set pin ""
set group {}
set depth 0
set replaced 0
set earliest 0
foreach line $lines {
  # Collect a timing group of a pin whole
  if {$pin ne "" && ([llength $group] || [regexp {^\s*timing\(\)\s*\{\s*$} $line])} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    if {![regexp {timing_type\s*:\s*(\w+)\s*;} [join $group \n] -> type]} {
      error "a timing group of $pin has no timing_type"
    }
    if {$type in {setup_rising hold_rising}} {
      lappend writer_types $type
    } elseif {$type eq "rising_edge"} {
      write_output_arcs $view $pin $group
      incr earliest
    } else {
      puts $view [join $group \n]
    }
    set group {}
    continue
  }

  # Declare the arrival modes at the head of the cell
  if {[regexp {^\s*cell\s*\(} $line]} {
    puts $view $line
    puts $view "    mode_definition(arrival) \{"
    puts $view "      mode_value(latest) \{"
    puts $view "      \}"
    puts $view "      mode_value(earliest) \{"
    puts $view "      \}"
    puts $view "    \}"
    continue
  }

  # Add the input slew template beside the writer's
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    puts $view "  lu_table_template(input_slew) \{"
    puts $view "    variable_1 : constrained_pin_transition;"
    puts $view "    index_1(\"$template_index\");"
    puts $view "  \}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} {
    set writer_types {}
    puts $view $line
    continue
  }

  # Write the measured checks at the end of the pin
  if {$pin ne "" && [regexp {^    \}\s*$} $line]} {
    set measured [expr {[dict exists $tables $pin] ? [dict get $tables $pin] : {}}]
    set types [lsort -unique [lmap {key values} $measured {lindex $key 0}]]
    if {$types ne [lsort -unique $writer_types]} {
      error "$pin has the checks {$types} measured and {[lsort -unique $writer_types]} from the writer"
    }
    foreach type $types {
      puts $view "      timing() \{"
      puts $view "        related_pin : \"clk\";"
      puts $view "        timing_type : $type;"
      foreach edge {rise fall} {
        set key [list $type $edge]
        if {![dict exists $measured $key] || [llength [dict get $measured $key]] != [llength $input_slews]} {
          error "$pin has no $type $edge check at every slew"
        }
        set values [join [lmap margin [dict get $measured $key] {format %.5f $margin}] ", "]
        puts $view "        ${edge}_constraint(input_slew) \{"
        puts $view "          values(\"$values\");"
        puts $view "        \}"
      }
      puts $view "      \}"
      incr replaced
    }
    set pin ""
  }
  puts $view $line
}
close $view
puts "Wrote $output/cull_lane_$view_name.lib, $replaced input checks tabulated over $input_slews ps, $earliest outputs with an earliest arc"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/cull_lane.lef
  puts "Wrote $output/cull_lane.lef"
}
