# Top detailed routing

set build $::env(TOP_BUILD)
read_db $build/5_2_shift_ff.odb

# Route in detail
# On the second layout the router stalled over the first SRAM stack (345
# violations after nine passes, four to five minutes a pass). With the
# clock tree that halved the hold buffers it fell from 15,629 to 52 in
# seven passes, the last ones two minutes each, so ten passes are run.
puts "Detailed route"
detailed_route \
  -output_drc $build/reports/top_route_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1
global_connect
write_db $build/5_route.odb
