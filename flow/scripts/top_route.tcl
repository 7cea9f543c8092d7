# Top detailed routing

set build $::env(TOP_BUILD)
read_db $build/5_2_shift_ff.odb

# Route in detail
# The first layout's router fell from 17,291 to 226 violations in four passes.
# Up to 30 passes are allowed, and the router stops at the first clean one.
puts "Detailed route"
detailed_route \
  -output_drc $build/reports/top_route_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1
global_connect
write_db $build/5_route.odb
