# Global placement of mfe

set database $::env(FLOW_BUILD)/4_scan.odb
source flow/load.tcl

# Place without timing or routability iterations
# The crossbar and the north band are spread by the target density alone,
# which keeps the stage short enough for every landing.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Report the wire length and timing as placed
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/5_global_place.odb
