# Top abstract and timing view

set build $::env(TOP_BUILD)
set output $::env(TOP_VIEW_DIR)
file mkdir $output

# Load one corner only
# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output.
read_db $build/6_final.odb
source [file dirname [info script]]/top_libs.tcl

# Read the SDC without port drivers and port delays
# write_timing_model counts a port's driving cell into every arc, and the
# die drives these pins from its own cells, so set_driving_cell is left out.
# The port delays are left out too. The model sets them aside anyway, and
# OpenSTA crashes in its arrival search once axi_clk is deleted under the
# AXI budgets, which refer to a register pin.
set ::clock_tree_built 1
set source [open $::env(TOP_SDC)]
set constraints [open $output/model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $output/model_$corner.sdc

# Time the AXI registers against clk
# write_timing_model makes arcs only against clocks defined on a port, and
# axi_clk is defined on the gate's GCLK pin, so the AXI ports would get no
# arc. Without axi_clk, clk reaches the AXI registers through the gate, and
# the arcs at its rising edges are those of the axi_clk edges.
delete_generated_clock [get_clocks axi_clk]
puts "Deleted axi_clk, clocks left: [get_name [all_clocks]]"
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the timing model
set view_name [string tolower $corner]
set lib_file $output/tbr_$view_name.lib
write_timing_model -library_name tbr_$view_name -cell_name tbr $lib_file

# Measure the clock latency to every register
# write_timing_model keeps the clock path whose latency is worst counting
# the lanes' own clock-tree arcs, but writes only its delay to the lane pin.
# The latency is measured here with the lanes' arcs included, and without
# derates, which the model also leaves out.
unset_timing_derate
set latency {}
sta::redirect_string_begin
report_clock_latency -clocks [get_clocks clk] -include_internal_latency -digits 5
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge end_edge]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> low high]} {
    dict set latency $source_edge $end_edge min_clock_tree_path $low
    dict set latency $source_edge $end_edge max_clock_tree_path $high
  }
}
puts $report

# Put the latency into the clk pin's clock-tree arcs
set stream [open $lib_file]
set lines [split [read $stream] \n]
close $stream
set pin ""
set timing_type ""
set replaced 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
  } elseif {$pin eq "clk" && [regexp {timing_sense : (\w+);} $line -> sense]} {
  } elseif {$pin eq "clk" && [regexp {timing_type : (\w+);} $line -> timing_type]} {
  } elseif {$pin eq "clk" && [regexp {cell_(rise|fall)\(} $line -> end_edge]} {
  } elseif {$pin eq "clk" && [string match *_clock_tree_path $timing_type]
      && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head old tail]} {
    set source_edge $end_edge
    if {$sense eq "negative_unate"} {
      set source_edge [dict get {rise fall fall rise} $end_edge]
    }
    if {![dict exists $latency $source_edge $end_edge $timing_type]} {
      error "report_clock_latency gives no $source_edge -> $end_edge latency of clk"
    }
    set new [dict get $latency $source_edge $end_edge $timing_type]
    puts [format "clk %s %s %s: %.3f ps written, %.3f ps measured" \
      $timing_type $sense $end_edge $old $new]
    set line "$head$new$tail"
    incr replaced
  }
  lappend edited $line
}
if {$replaced < 4} {
  error "replaced $replaced clock-tree figures of clk in $lib_file, expected 4"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $edited \n]
close $stream
puts "Wrote $lib_file"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/tbr.lef
  puts "Wrote $output/tbr.lef"
}
