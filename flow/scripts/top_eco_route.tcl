# Top detailed routing after the ECO

set build $::env(TOP_BUILD)
read_db $build/5_3_balance_func_ss.odb

# Route every net again from its global route
# A detailed route that kept the unchanged nets' wires and routed only the
# ECO's nets reached 1.5 million violations within its first pass on the
# third layout and was stopped. Every signal net is therefore routed again
# from the global routes, which the ECO sessions updated for the nets they
# changed. The fifth layout's route stood at 21 violations after its fifth
# and sixth passes, so it gets two more, as the first route does.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Detailed route of every net, $cleared wires cleared"
detailed_route \
  -output_drc $build/reports/top_5_4_eco_route_drc.rpt \
  -droute_end_iter 8 \
  -verbose 1
global_connect
write_db $build/5_4_eco_route.odb
