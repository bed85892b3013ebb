# Output buffers for the timing abstract
#
# Sourced by the ECO round after its extraction, before the incremental
# global route. A timing abstract lumps the wire between an output's driver
# and its pin into the pin's capacitance and drops its resistance, so the
# abstract's clock-to-output arc misses that wire's own delay. On the routed
# layout of 43385c2 the eg_data outputs of link 2 leave their inverters 30 to
# 33 um from the pins, and four of them read up to 3.00 ps early at FF
# against a bound of 2.6 to 2.8 ps (1% of the arc). Their wires take 18.2
# to 21.5 ps at FF on the round's extraction, so the abstract missed about
# 14% of the wire's delay. At 11 ps that is about 1.6 ps, under the 2 ps
# bound. Eight outputs of that layout are over 11 ps (the next is 10.7 ps).
#
# The round measures each output's wire delay at FF on the extracted wires:
# the last step of its latest path, from the driver's pin to the port. An
# output whose wire delay exceeds port_wire_ps gets a buffer at the pin, so
# that the long wire lies inside the block's arc. The figure is the delay
# and not the distance, because the wire's layers decide it as much as its
# length. A buffer at every output whose driver sits more than 27 um from
# its pin (105 outputs) left the detailed router unconverged, so the
# threshold takes only the outputs near the bound.

set port_wire_ps 11.0
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Return the wire delay in ps from an output's driver to its port at FF
# The path report's step onto the port is that wire. An output with no
# timed path gives an empty string and is counted; a report that does not
# parse stops the round, since an unread output would pass unseen.
proc port_wire_delay {port_name} {
  sta::redirect_string_begin
  report_checks -to [get_ports $port_name] -path_delay max -scene fast -digits 3 -format full
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} {
    return ""
  }
  set pattern "\n *(\[0-9.\]+) +\[0-9.\]+ \[v^\] [string map {[ {\[} ] {\]}} $port_name] \\(out\\)\n"
  if {![regexp $pattern $text -> delay]} {
    error "eco: no path step onto $port_name at FF"
  }
  return $delay
}

# Return the outputs whose wire to the pin takes more than port_wire_ps
# Measured on the extracted wires, before any cell changes.
proc slow_port_wires {} {
  global block port_wire_ps port_buffer_master
  set ports {}
  set worst 0.0
  set worst_name ""
  set untimed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      continue
    }
    set delay [port_wire_delay [$bterm getName]]
    if {$delay eq ""} {
      incr untimed
      continue
    }
    if {$delay > $worst} {
      set worst $delay
      set worst_name [$bterm getName]
    }
    if {$delay > $port_wire_ps} {
      dict set ports [$bterm getName] $delay
    }
  }
  puts "eco: [dict size $ports] outputs where the wire to the pin takes more than $port_wire_ps ps at FF (worst $worst_name, [format %.2f $worst] ps), $untimed outputs without a timed path"
  return $ports
}

# Put a buffer at the pin of each named output
# The port keeps its own net, as in the detailed placement stage.
proc buffer_ports {ports} {
  global block port_buffer_master name_prefix
  dict for {port_name delay} $ports {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set driver [lindex [$port_net getITerms] 0]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set name [string map {[ _ ] {}} $port_name]
    set buffer [odb::dbInst_create $block $port_buffer_master ${name}_${name_prefix}_output_buffer]
    set logic [odb::dbNet_create $block ${name}_${name_prefix}_logic]
    $driver disconnect
    $driver connect $logic
    [$buffer findITerm A] connect $logic
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "eco: output buffer at $port_name, wire delay [format %.2f $delay] ps at FF"
  }
  return [dict size $ports]
}
