# Top detailed routing

set build $::env(TOP_BUILD)
read_db $build/5_2_shift_ff.odb

# Route in detail
# On the layout with clock nets on M4 to M7 the router fell from 13,246 to
# 357 violations in five passes and then stalled (345 after nine, 277 after
# eleven, four to five minutes a pass), most of them shorts and end-of-line
# faults on M6. On the fifth layout the passes went from 22 to 22 to 1 at
# six to seven minutes each, so two more passes are allowed. The router
# stops early at zero.
puts "Detailed route"
detailed_route \
  -output_drc $build/reports/top_route_drc.rpt \
  -droute_end_iter 8 \
  -verbose 1
global_connect
write_db $build/5_route.odb
