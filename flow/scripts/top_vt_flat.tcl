# Top setup misses timed flat

set build $::env(TOP_BUILD)
set check vt_flat
source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]
set_propagated_clock [all_clocks]

# List the top cells on each flat setup miss
# The top's view of a lane drives the lane's output nets with the timing
# model's output, which the delay calculator sees as far stronger than the
# lane's own buffer. On the eighth layout the wire from lane 5's scan
# output, whose reduced model is 30.3 fF behind 4.05 kohm, took 27.7 ps in
# the top's view and 121.1 ps flat, so scan_out[28] met setup by 61.4 ps
# there and missed it by 11.7 ps flat.
set margin 5.0
set file [open $build/eco/vt_flat.tsv w]
set count 0
set listed [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
  set end_name [get_full_name [$path_end pin]]
  set slack [get_property $path_end slack]
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst_name [get_full_name [$pin instance]]
    if {[string first / $inst_name] < 0 && ![dict exists $listed $inst_name]} {
      dict set listed $inst_name 1
      puts $file [join [list $end_name $slack $inst_name] \t]
    }
  }
  note [format "INFO flat setup %.1f ps at %s" $slack $end_name]
  incr count
}
close $file
note "INFO $count endpoints under $margin ps flat, their top cells in $build/eco/vt_flat.tsv"
exit
