# Detailed placement of mfe

set database $::env(FLOW_BUILD)/6_stitch.odb
source flow/load.tcl

# Buffer the inputs
# Each input then drives one cell beside its pin. buffer_ports skips the
# inputs under case analysis, and insert_buffer crashes on a net that a port
# drives, so the test controls get their buffers here by hand.
buffer_ports -inputs
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port {scan_en test_mode} {
  set pin_net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${port}_input_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$pin_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $buffered
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffer the outputs that logic drives or that are driven from afar
# in_ready leaves a reset gate and each scan_out a chain's last flop, so each
# gets a buffer beside its pin. The clock tree stage stitches the chains again
# and keeps these buffers at their ends. The ring node sits over 100 um from
# its pins on the west edge, and eg_valid leaves its reset gate up to 165 um
# from its pin (layout of 9276b9f). A timing abstract lumps a port's net into
# the pin's capacitance and drops the wire's resistance, so those arcs read
# up to 10 ps early at SS. With a buffer at each pin the long wire is inside
# the block's arcs.
set outputs [list in_ready ring_out_valid]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend outputs "scan_out\[$chain\]"
}
foreach bterm [$block getBTerms] {
  if {[string match {ring_out_data\[*} [$bterm getName]] || [string match {eg_valid\[*} [$bterm getName]]} {
    lappend outputs [$bterm getName]
  }
}
# The port keeps its own net, because a net that shares the port's name
# becomes the port in the written netlist, and would then have two drivers.
foreach port $outputs {
  set bterm [$block findBTerm $port]
  set name [string map {[ _ ] {}} $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_output_buffer]
  set logic [odb::dbNet_create $block ${name}_logic]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $logic
  }
  [$buffer findITerm A] connect $logic
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout
# The test controls are freed from their case analysis here, which would
# hide their 8,300 loads from the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
