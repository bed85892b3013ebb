# Scan shift mode of mfe (ps, fF)

# Shift clocks, 100 MHz on both
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls on
# test_mode bypasses the reset synchronizers and scan_en opens the clock
# gates and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros further, because they have only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Drive and load every port
# BUFx4 and 4 fF as in the functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 14 are on clk and chain 15 on ring_clk. The tester drives and
# samples every port a quarter of a shift period from the edge, which leaves
# half the period to the paths from an input straight to an output (the
# resets reach eg_valid and in_ready through the test-mode bypass).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 2500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Resets
# With test_mode at 1 the tester drives both resets straight into the
# registers, so they are timed like any other input.
set_input_delay {*}$core -max 2500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 2500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Functional ports
set core_inputs [get_ports {in_valid in_data[*] in_mask[*] in_tag[*] in_last eg_credit[*]}]
set core_outputs [get_ports {in_ready eg_valid[*] eg_data[*] eg_tag[*] eg_last[*]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Ring to core crossings
# The two clocks stay asynchronous in this mode, and no chain crosses
# between them. The handshakes and the held limits keep the functional bound
# of one core cycle. The bound starts at the registers, because ring_rst_n
# is a timed input here and reaches the core's synchronizer through the
# test-mode bypass.
set ring_to_core_sync [get_pins {u_events.u_limit_ack_sync.meta_q*/D u_events.u_snap_req_sync.meta_q*/D u_events.u_ring_rst_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 937 -from [all_registers -clock ring_clk] -to $ring_to_core_sync
set_false_path -hold -from [all_registers -clock ring_clk] -to $ring_to_core_sync
set_max_delay -ignore_clock_latency 937 -from [get_cells {u_ring.limit_hold*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring.limit_hold*}] -to [get_clocks clk]

# Core to ring crossings
# The handshakes and the snapshot copy keep the functional bound too.
set core_to_ring_sync [get_pins {u_ring.u_limit_req_sync.meta_q*/D u_ring.u_snap_ack_sync.meta_q*/D}]
set_max_delay -ignore_clock_latency 937 -from [all_registers -clock clk] -to $core_to_ring_sync
set_false_path -hold -from [all_registers -clock clk] -to $core_to_ring_sync
set_max_delay -ignore_clock_latency 937 -from [get_cells {u_events.snapshot*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_events.snapshot*}] -to [get_clocks ring_clk]
