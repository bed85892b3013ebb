# Detailed placement of mfe

set database $::env(FLOW_BUILD)/6_stitch.odb
source flow/load.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
report_design_area
puts "place: [llength [get_cells *]] instances"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

# Report the worst path through the allocator
set stream [open $build/synth/instances.txt]
foreach {path type} [read $stream] {
  if {$type eq "mfe_alloc"} {
    set cells [get_cells -quiet [string map {[ \\[ ] \\]} $path].*]
    puts "place: worst path through $path, [llength $cells] cells"
    if {[llength $cells]} {
      report_checks -path_delay max -through $cells -fields {fanout cap slew} -digits 1
    }
  }
}
close $stream

write_db $build/7_place.odb
write_verilog $build/7_place.v
