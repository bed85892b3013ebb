# Functional mode of mfe (ps, fF)

# Core clock, 1.067 GHz
create_clock -name clk -period 937 [get_ports clk]

# Ring clock, 200 MHz
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros further, because they have only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Drive and load every port
# BUFx4 stands for the repeater that drives a slice-level wire into the
# block. The 4 fF load is one such buffer's input (0.5 fF) and about 20 um of
# M4 or M5 wire on the far side of the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ingress port
set ingress_inputs [get_ports {in_valid in_data[*] in_mask[*] in_tag[*] in_last}]
set_input_delay {*}$core -max 610 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 610 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Egress links
set egress_outputs [get_ports {eg_valid[*] eg_data[*] eg_tag[*] eg_last[*]}]
set_output_delay {*}$core -max 420 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 375 [get_ports {eg_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {eg_credit[*]}]

# Register ring
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports
# Chains 0 to 14 are on clk and chain 15 on ring_clk. The paths exist in
# this mode too, so they get half a period each way.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 468 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 468 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Core reset
# rst_n is asserted asynchronously and released through the core's reset
# synchronizer, so it has no input delay. Its paths to the reset pins of the
# synchronizer and of the copies of its last stage, and to their test-mode
# bypasses, are bounded to one core cycle.
set_max_delay -ignore_clock_latency 937 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# in_ready is the in_ready flop ANDed with the ingress's own copy of the
# synchronizer's last stage. That stage also falls asynchronously with rst_n,
# through a preset arc that the timer does not follow, so its path to the pin
# is bounded as an asynchronous one. The bound of one cycle less the setup
# uncertainty (909 ps) includes the 610 ps output delay, so it leaves the
# pin's own 299 ps inside the block, as for the in_ready flop.
set_max_delay -ignore_clock_latency 909 -from [get_cells {u_ingress.u_reset_sync.sync_q*}] -to [get_ports in_ready]

# eg_valid is gated in the same way, by the copy of the last stage in each
# link, so each link's valid gets the same bound. The 420 ps output delay is
# inside it, which leaves the pin's own 489 ps, as for the egress flops.
set_max_delay -ignore_clock_latency 909 -from [get_cells {g_egress*.u_egress.u_reset_sync.sync_q*}] -to [get_ports {eg_valid[*]}]

# Ring reset
# ring_rst_n is asserted asynchronously and released through the ring's
# reset synchronizer, so it has no input delay. Its paths to the
# synchronizer's reset pins and to the test-mode bypass are bounded to one
# ring cycle.
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossings
# Each handshake (limit acknowledge, snapshot request, ring reset) enters the
# core through a two-stage synchronizer. Bound each to one core cycle so that
# its skew stays below the synchronizer's resolution time.
set ring_to_core_sync [get_pins {u_events.u_limit_ack_sync.meta_q*/D u_events.u_snap_req_sync.meta_q*/D u_events.u_ring_rst_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 937 -from [all_registers -clock ring_clk] -to $ring_to_core_sync
set_false_path -hold -from [all_registers -clock ring_clk] -to $ring_to_core_sync

# The held limits are stable from before the request until after the
# acknowledge, and are sampled by the core two edges after the synchronized
# acknowledge. Bound them to one core cycle, which is shorter than the
# synchronizer's two.
set_max_delay -ignore_clock_latency 937 -from [get_cells {u_ring.limit_hold*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring.limit_hold*}] -to [get_clocks clk]

# Core to ring crossings
# The limit request and the snapshot acknowledge enter the ring through
# two-stage synchronizers. Bound each to one core cycle, as above.
set core_to_ring_sync [get_pins {u_ring.u_limit_req_sync.meta_q*/D u_ring.u_snap_ack_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 937 -from [all_registers -clock clk] -to $core_to_ring_sync
set_false_path -hold -from [all_registers -clock clk] -to $core_to_ring_sync

# The snapshot copy is written once per request and held until the next,
# and the ring reads it only after the synchronized acknowledge. Bound it to
# one core cycle.
set_max_delay -ignore_clock_latency 937 -from [get_cells {u_events.snapshot*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_events.snapshot*}] -to [get_clocks ring_clk]
