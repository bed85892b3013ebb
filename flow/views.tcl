# Views of mfe for integration

set database $::env(FLOW_BUILD)/final.odb
set view_corner $::env(VIEW_CORNER)
set views build/views

# Read the constraints without the input drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the block's hold look better at the top than it is.
set sdc_file $views/mfe_views.sdc
set ::clock_tree_built 1
source flow/load.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mfe_$view_corner.spef

# Write the timing model of this corner
write_timing_model -library_name mfe_$view_corner $views/mfe_$view_corner.lib

# Write the abstract once
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mfe.lef
}
