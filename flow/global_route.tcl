# Global route of mfe

set database $::env(FLOW_BUILD)/8_cts.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
set_wire_rc -clock -layer M5
file mkdir $build/reports

# Buffer the scan enable
# Case analysis holds scan_en in the functional constraints, which hides its
# 8,300 loads from repair, so it is freed here to get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Route the signals on M2 to M7
# M1 holds the cell pins and rails, and M8 and M9 only the supply. The
# capacity is derated by 12% only. At 25% the column of queue macros and the
# allocation loop between them overflowed by 427 after five rounds and 141
# after ten, while 12% left 5 after five.
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_SIGNAL_LAYER) 0.12
global_route -allow_congestion -verbose -congestion_iterations 20 \
  -congestion_report_file $build/reports/congestion.rpt -congestion_report_iter_step 5

# Report timing on the routed estimates
# What misses is repaired by the ECO round on the extracted wires, since the
# tree stage left both corners met on the placed estimates.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "global route"

write_db $build/9_global_route.odb
