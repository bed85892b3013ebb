# Detailed route of mfe

set database $::env(FLOW_BUILD)/9_global_route.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
file mkdir $build/reports

# Repair hold once more in a new session
# Within the global route stage the repair left the ingress inputs 16 ps
# short of hold at FF while reporting them met. The same repair in a new
# session on the written database found and met them. The margin is that
# of the global route stage, because the ECO rounds repair on the extracted
# wires whatever routing costs.
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_SIGNAL_LAYER) 0.12
estimate_parasitics -global_routing
read_sdc $sdc_file
report_corners "detail route, before hold repair"
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
estimate_parasitics -global_routing
report_corners "detail route, after hold repair"

# Route with the guides of the global route
# The iteration count is bounded so that a run that does not converge stops
# with its markers written, rather than running on for hours. The router
# gets 14 threads, since it is most of the run and nothing runs beside it.
set_thread_count 14
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1

# Report what is left
puts "detail route: [router_markers $build/reports/route_drc.rpt] markers"

write_db $build/10_route.odb
