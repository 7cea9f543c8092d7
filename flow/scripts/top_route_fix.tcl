# Top route repair on the routed database

set build $::env(TOP_BUILD)
read_db $build/5_5_hold_shift_ff.odb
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

# Count the nets that the hold steps left without wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Route repair: $unrouted nets without wires"

# Route the cleared and new nets in detail
# With nothing to route the route is kept as it is. On the seventh layout,
# whose ECO route ended clean, the router otherwise went over the whole
# top again and stood at 127 violations 40% into its first pass.
if {$unrouted > 0} {
  detailed_route \
    -output_drc $build/reports/top_5_6_route_fix_drc.rpt \
    -droute_end_iter 6 \
    -verbose 1
} else {
  file copy -force $build/reports/top_5_4_eco_route_drc.rpt $build/reports/top_5_6_route_fix_drc.rpt
}
global_connect
write_db $build/5_6_route_fix.odb
