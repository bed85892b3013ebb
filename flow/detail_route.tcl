# Detailed route of mfe

set database $::env(FLOW_BUILD)/9_global_route.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
file mkdir $build/reports

# Route with the guides of the global route
# The iteration count is bounded so that a run that does not converge stops
# with its markers written, rather than running on for hours.
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1

# Report what is left
puts "detail route: [router_markers $build/reports/route_drc.rpt] markers"

write_db $build/10_route.odb
