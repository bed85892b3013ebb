# Removal repair of the reset inputs

# Free the reset pins' hold paths for one repair
# In scan shift the tester drives rst_n and ring_rst_n straight into the
# synchronizers' reset pins, and the removal check there is timed from the
# mean clock arrival. The functional constraints cut these paths for hold,
# so the other repairs do not see them. No margin is given, so that the
# repair leaves the paths that the stage's own hold repair has met alone.
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports ring_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_rst_n]
repair_timing -hold -hold_margin 0

# Cut the reset pins' hold paths again
# The minimum input delays stay, since OpenSTA cannot unset a delay that has
# a reference pin. They only time the hold paths, which are cut again.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
