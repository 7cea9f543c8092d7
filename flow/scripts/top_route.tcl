# Top detailed routing

set build $::env(TOP_BUILD)
read_db $build/5_2_shift_ff.odb

# Route in detail
# On the layout with clock nets on M4 to M7 the router fell from 13,246 to
# 357 violations in five passes and then stalled (345 after nine, 277 after
# eleven, four to five minutes a pass), most of them shorts and end-of-line
# faults on M6. Passes past the sixth are not run until that cause is fixed.
puts "Detailed route"
detailed_route \
  -output_drc $build/reports/top_route_drc.rpt \
  -droute_end_iter 6 \
  -verbose 1
global_connect
write_db $build/5_route.odb
