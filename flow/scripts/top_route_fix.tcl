# Top route repair on the routed database

set build $::env(TOP_BUILD)
read_db $build/5_5_hold_shift_ff.odb
set block [ord::get_db_block]

# Count the ECO route's last violations
set report [open $build/reports/top_5_4_eco_route_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all {violation type} $text]
puts "Route repair: $violations violations after the ECO route"

# Count the nets that the hold steps left without wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Route repair: $unrouted nets without wires"

# Route every net again from its global route
# A detailed route that kept the other wires and routed only the hold
# steps' 302 nets stopped with checkConnectivity breaks on 1,797 nets and a
# segmentation fault at the start of its first pass. The hold sessions
# update the global routes of every net, so the route starts from them, as
# the ECO route does. With nothing to mend the route is kept.
if {$unrouted > 0 || $violations > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "Route repair: detailed route of every net, $cleared wires cleared"
  detailed_route \
    -output_drc $build/reports/top_5_6_route_fix_drc.rpt \
    -droute_end_iter 8 \
    -verbose 1
} else {
  file copy -force $build/reports/top_5_4_eco_route_drc.rpt $build/reports/top_5_6_route_fix_drc.rpt
}
global_connect
write_db $build/5_6_route_fix.odb
