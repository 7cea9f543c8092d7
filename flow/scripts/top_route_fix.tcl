# Top route repair on the routed database

set build $::env(TOP_BUILD)
read_db $build/5_4_eco_route.odb
set block [ord::get_db_block]

# Read the nets of the route's remaining violations
# The sixth layout's ECO route stood at 22 or 23 violations for its last
# three passes, at two places: wide clock roots beside an SRAM stack and a
# feed buffer among the west edge's port pins. Those nets alone are routed
# again from their global routes, so the router starts from a clean slate
# there and keeps the rest.
set report [open $build/reports/top_5_4_eco_route_drc.rpt]
set text [read $report]
close $report
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
puts "Route repair: [llength $names] nets named in [regexp -all {violation type} $text] violations"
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
puts "Route repair: $cleared wires cleared"

# Route the cleared nets in detail
# With nothing cleared the route is kept as it is. On the seventh layout,
# whose ECO route ended clean, the router otherwise went over the whole
# top again and stood at 127 violations 40% into its first pass.
if {$cleared > 0} {
  detailed_route \
    -output_drc $build/reports/top_5_5_route_fix_drc.rpt \
    -droute_end_iter 6 \
    -verbose 1
} else {
  file copy -force $build/reports/top_5_4_eco_route_drc.rpt $build/reports/top_5_5_route_fix_drc.rpt
}
global_connect
write_db $build/5_5_route_fix.odb
