# Output buffers for the timing abstract
#
# Sourced by the ECO round before its repair. A timing abstract lumps the
# wire between an output's driver and its pin into the pin's capacitance
# and drops its resistance, so a long wire makes the abstract's arc early.
# On the routed layout of 43385c2 the eg_data outputs of link 2 leave their
# inverters 30 to 33 um from the pins, and four of them read up to 3 ps early
# at FF, over the 1% bound. Each output whose driver sits more than
# port_wire_um from its pin gets a buffer at the pin, which puts the long
# wire inside the block's arc. The threshold leaves room below the 30 um of
# the first misses, because the arc also depends on the wire's layers.

set port_wire_um 27
set units [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    continue
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_wire_um * $units} {
    continue
  }

  # Insert the buffer at the pin
  # The port keeps its own net, as in the detailed placement stage.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master ${name}_output_buffer]
  set logic [odb::dbNet_create $block ${name}_logic]
  set driver [lindex $iterms 0]
  $driver disconnect
  $driver connect $logic
  [$buffer findITerm A] connect $logic
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers output buffers, each driver more than $port_wire_um um from its pin"
