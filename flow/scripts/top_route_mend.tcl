# Top route mend after the route repair

set build $::env(TOP_BUILD)
read_db $build/5_6_route_fix.odb
set block [ord::get_db_block]

# Read the nets of the route repair's remaining violations
# The full route of the route repair ended on commit d807012 with one M6
# spacing on the wide clock net clock_root_gate_23_net, unchanged for its
# last three passes. The named nets alone are routed again, so the router
# starts from a clean slate there and keeps every other wire.
set report [open $build/reports/top_5_6_route_fix_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all {violation type} $text]
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
puts "Route mend: [llength $names] nets named in $violations violations"

# Clear the named nets' wires
set cleared 0
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    error "no net [string range $name 4 end] in the routed database"
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "Route mend: $cleared wires cleared"
if {$violations > 0 && $cleared == 0} {
  error "the route repair left $violations violations on no signal net"
}

# Route the cleared nets in detail
if {$cleared > 0} {
  detailed_route \
    -output_drc $build/reports/top_5_7_route_mend_drc.rpt \
    -droute_end_iter 6 \
    -verbose 1
} else {
  file copy -force $build/reports/top_5_6_route_fix_drc.rpt $build/reports/top_5_7_route_mend_drc.rpt
}

# Count what is left
set report [open $build/reports/top_5_7_route_mend_drc.rpt]
set left [regexp -all {violation type} [read $report]]
close $report
puts "Route mend: $left violations left"
global_connect
write_db $build/5_7_route_mend.odb
