# Global route of mfe

set database $::env(FLOW_BUILD)/8_cts.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
set_wire_rc -clock -layer M5
file mkdir $build/reports

# Route the signals on M2 to M7
# M1 holds the cell pins and rails, and M8 and M9 only the supply. The
# capacity is derated by 12% only. At 25% the column of queue macros and the
# allocation loop between them overflowed by 427 after five rounds and 141
# after ten, while 12% left 5 after five.
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_SIGNAL_LAYER) 0.12
global_route -allow_congestion -verbose -congestion_iterations 20 \
  -congestion_report_file $build/reports/congestion.rpt -congestion_report_iter_step 5

# Repair slew and capacitance on the routed estimates
# The constraints are read again once the routes are estimated, because the
# ports' reference register is chosen at the mean clock arrival when they
# are read. The margins cover the coupling capacitance that the estimate
# leaves out. On the long crossbar nets of bafa205 the extraction gave 25%
# more capacitance, and 1,688 slew misses against the estimate's 120.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $sdc_file
report_corners "global route, before repair"
repair_design -slew_margin 20 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_design.rpt

# Repair setup, then hold
# The tree stage closes both corners on placed wires, which the routed
# wires then miss by about 30 ps of setup and 25 ps of hold. The margins
# cover what the extraction of the routed wires still adds to these
# estimates: 18 ps of setup and 6 to 9 ps of hold on the layout of bafa205,
# and 27.6 ps of setup on the layout of 9276b9f (20.1 ps here, -7.5 ps
# extracted, u_ingress.beat_valid_q to u_mask_table.mask_q).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
source flow/reset_hold.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_timing.rpt

# Repair what the legalized cells and new routes left
# In the first run of this stage, 53 input and shift paths missed hold by
# up to 24 ps in a new session on the written database, after the repair
# had met them.
estimate_parasitics -global_routing
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_final.rpt

# Repair slew once more on the final routes
# The timing repairs and legalization above leave some long nets over the
# limit that the first repair met. On the layout of 9276b9f, 74 pins read
# over 320 ps here (u_xbar.g984, a BUFx2 driving nine select pins across
# 131 um, at 532 ps) and 449 after extraction. This repair met all of them
# with 114 buffers on that database.
estimate_parasitics -global_routing
read_sdc $sdc_file
repair_design -slew_margin 20 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_slew.rpt

# Report timing after the repair
estimate_parasitics -global_routing
report_design_area
puts "global route: [llength [get_cells *]] instances"
report_clock_skew
report_corners "global route"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene fast

write_db $build/9_global_route.odb
