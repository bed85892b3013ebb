# Port timing ECO of mfe
#
# Runs after the third ECO round, from 13_eco.odb, and writes 14_port.odb.
# Sign-off holds the clock arrival of every register on a port path within
# 5% of the period (46.85 ps) of the mean at each corner, and every clock
# pin's slew at TT within 60 ps, and make check-abstract holds the Liberty
# abstract's arcs within 1% or 2 ps of flat timing. The tree is built before
# routing, and the routed wires can move a few registers out of either
# clock limit. A port register too far from the mean moves its clock pin to
# the nearest leaf of the same gating that is clocked between the mean and
# the target, and a clock pin with high slew moves to a nearby leaf clocked
# close to its own arrival. A register clocked earlier launches earlier, so
# the hold that its paths lose, mostly its scan shift path to the next
# register of its chain, is repaired with the ECO rounds' margin. Outputs
# whose wire to the pin is slow get a buffer at the pin, as in the rounds
# (flow/eco_ports.tcl), at a lower threshold. The moved nets, the new
# cells' nets and their neighbours' nets are routed again.
#
# The stage runs in two sessions. The first (ECO_PORT_STEP=choose)
# extracts the routed wires, chooses the clock moves and writes them to
# 14_port_moves.txt, and reports the timing with the moves made on the
# extracted parasitics. The extraction reorders the wires, so the first
# session writes no database. The second (ECO_PORT_STEP=apply) reads the
# first one's parasitics and moves, makes the moves on the database as
# routed, buffers the outputs, repairs hold, routes, writes 14_port.odb, and
# only then extracts and reports.

set step $::env(ECO_PORT_STEP)
set database $::env(FLOW_BUILD)/13_eco.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/cut_rc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set moves_file $build/14_port_moves.txt

# Limits of the moves, in ps
# A port register further than 38 ps (0.8 of the 46.85 ps limit) from the
# mean at SS moves to a leaf whose registers are at most 36 ps from it.
# Clock slew is judged at TT, which this session does not load; on the
# routed tree of a33950c the TT slew was 0.93 of the SS slew on the same pin
# (63.9 against 68.8 ps at g_bank[3].u_bank.port_addr_q[4]), so a pin over
# 58 ps at SS (54 ps at TT, 0.9 of the limit) moves to a leaf whose
# registers are clocked within 30 ps of its own arrival. A leaf takes at
# most 14 registers, and lies within 45 um.
set port_far_ps 38.0
set port_target_ps 36.0
set slew_far_ps 58.0
set slew_window_ps 30.0
set leaf_fanout 14
set leaf_radius_um 45.0

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Read a SPEF at both corners, with the constraints again for the mean
# arrival; or extract the routed wires to a SPEF first
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::sdc_file
}

proc extract_to {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
}

proc report_moves {stage} {
  report_corners $stage
  puts "$stage: worst paths from and to the moved registers"
  foreach name $::moved {
    set inst [get_cells $name]
    foreach corner {slow fast} {
      foreach side {max min} {
        report_checks -from $inst -path_delay $side -scene $corner -format end -digits 1
        report_checks -to $inst -path_delay $side -scene $corner -format end -digits 1
      }
    }
  }
}

if {$step eq "choose"} {
  extract_to $build/14_port_routed.spef
  report_corners "eco_port, routed"

  # Mean arrival and each register's arrival at SS, as sign-off counts them
  set latency {}
  set means {}
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins clock_means
    dict set means $clock [expr {[dict get $clock_means slow] * 1e12}]
    dict for {pin corners} $pins {
      dict set latency [get_full_name [$pin instance]] [list $clock [expr {[dict get $corners slow] * 1e12}]]
    }
    puts [format "eco_port: %s mean %.1f ps at SS" $clock [dict get $means $clock]]
  }

  # Registers on port paths, by a walk through combinational cells
  # from each port other than the clocks and the test controls
  set port_registers {}
  set seen {}
  proc walk {net direction depth} {
    upvar #0 port_registers port_registers seen seen
    if {$depth > 30 || [dict exists $seen [$net getName]]} {
      return
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {($direction eq "out") == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set port_registers [plain_name $inst] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL"} {
          continue
        }
        if {$direction eq "out" && [$other isOutputSignal]} {
          walk $next out [expr {$depth + 1}]
        } elseif {$direction eq "in" && [$other isInputSignal]} {
          walk $next in [expr {$depth + 1}]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk ring_clk scan_en test_mode} || $net eq "NULL"} {
      continue
    }
    walk $net [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}] 0
  }
  puts "eco_port: [dict size $port_registers] registers on port paths"

  # Leaf nets: nets of a clock buffer that clock registers, with the source
  # of their gating, their registers' mean arrival, fanout and place
  proc gating {inst} {
    for {set depth 0} {$depth < 30} {incr depth} {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        return [$inst getName]
      }
      set net [$input getNet]
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst $driver
    }
    return ""
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set times {}
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set name [plain_name [$iterm getInst]]
      if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $latency $name]} {
        lappend times [lindex [dict get $latency $name] 1]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set box [$inst getBBox]
    dict set leaves [$net getName] [list [gating $inst] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $fanout \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  puts "eco_port: [dict size $leaves] leaf nets"

  # The nearest leaf of the same gating with its registers' mean arrival in
  # [low, high], other than the register's own
  proc nearest_leaf {inst low high} {
    global leaves leaf_fanout leaf_radius_um
    set own [[$inst findITerm CLK] getNet]
    lassign [dict get $leaves [$own getName]] source
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set best_distance $leaf_radius_um
    dict for {name leaf} $leaves {
      lassign $leaf leaf_source time fanout leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$name ne [$own getName] && $leaf_source eq $source && $time >= $low && $time <= $high
          && $fanout < $leaf_fanout && $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    return [list $best $best_distance]
  }

  # Choose the moves
  # A port register far from the mean moves to the nearest leaf clocked no
  # earlier than the mean and within the target of it, so that its shift,
  # and the hold that its shift paths lose, are no larger than the limit
  # needs. A clock pin with high slew moves to a nearby leaf clocked close to
  # its own arrival.
  set moves {}
  dict for {name entry} $latency {
    lassign $entry clock time
    set mean [dict get $means $clock]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"
        || ![dict exists $leaves [[[$inst findITerm CLK] getNet] getName]]} {
      continue
    }
    set pin [get_pins -quiet "$name/CLK"]
    set slew [expr {$pin eq "" ? 0 : [get_property $pin slew_max]}]
    if {[dict exists $port_registers $name] && abs($time - $mean) > $port_far_ps} {
      set window [expr {$time > $mean ? [list $mean [expr {$mean + $port_target_ps}]] : [list [expr {$mean - $port_target_ps}] $mean]}]
      lassign [nearest_leaf $inst {*}$window] target distance
      set why [format "port register at %.1f ps, %.1f ps from the mean" $time [expr {$time - $mean}]]
    } elseif {$slew > $slew_far_ps} {
      lassign [nearest_leaf $inst [expr {$time - $slew_window_ps}] [expr {$time + $slew_window_ps}]] target distance
      set why [format "clock slew %.1f ps at SS, arrival %.1f ps" $slew $time]
    } else {
      continue
    }
    if {$target eq ""} {
      error "eco_port: no leaf for $name ($why)"
    }
    lassign [dict get $leaves $target] - target_time
    puts [format "eco_port: move %s/CLK (%s) to %s, registers at %.1f ps, %.1f um away" $name $why $target $target_time $distance]
    lappend moves [list $name CLK $target]
  }
  set stream [open $moves_file w]
  foreach move $moves {
    puts $stream $move
  }
  close $stream
  puts "eco_port: [llength $moves] moves written to $moves_file"

  # Report the timing with the moves made, on the extracted parasitics of
  # the old wires; the second session reports it on the new ones
  set moved {}
  foreach move $moves {
    lassign $move name pin net
    set iterm [[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net]
    lappend moved $name
  }
  report_moves "eco_port, moves estimated"
  exit
}

# Make the moves on the routed database, timed with the first session's
# parasitics
read_parasitics $build/14_port_routed.spef
set stream [open $moves_file]
set moves [split [string trim [read $stream]] \n]
close $stream
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched {}
set moved {}
foreach move $moves {
  lassign $move name pin net
  set iterm [[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm $pin]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net]
  dict set touched $net [$block findNet $net]
  lappend moved $name
}
puts "eco_port: [llength $moves] moves"
report_moves "eco_port, moves made"

# Measure the outputs' wires to their pins at FF
# The rounds buffer an output whose wire takes over 11 ps. On the layout of
# a33950c after the rounds, eg_data[779] still read 2.74 ps early in the
# abstract at FF (bound 2.47 ps) with a wire of 9.87 ps, driven by an INVx1
# at 67 ps of slew, while eg_data[553] and [1361] passed at 10.81 and
# 10.57 ps. The miss grows with the driver's slew as well as the wire, so
# this stage takes every output over 9.8 ps.
source flow/eco_ports.tcl
set port_wire_ps 9.8
set name_prefix eco_port
set port_wires [slow_port_wires]

# Nudge the cell nearest each router marker that the rounds left
# On the layout of 44026eb one M3 spacing marker between a scan net and a
# VDD via stack came back after the detailed route and every round, since
# the router reached the pin the same way each time. The cell whose pin on
# the marker's net lies nearest the marker moves 8 sites along its row, is
# legalized, and its nets are routed again.
set nudged {}
set marker_report $build/reports/13_eco_markers.rpt
if {![file exists $marker_report]} {
  error "eco_port: $marker_report is missing"
}
set stream [open $marker_report]
set marker_text [read $stream]
close $stream
set marker_pattern {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
foreach {- sources x0 y0 x1 y1} [regexp -all -inline $marker_pattern $marker_text] {
  set marker_x [expr {int(($x0 + $x1) * 500)}]
  set marker_y [expr {int(($y0 + $y1) * 500)}]
  set nearest ""
  set nearest_distance 1e12
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $marker_x) + abs(([$box yMin] + [$box yMax]) / 2 - $marker_y)}]
      if {$distance < $nearest_distance} {
        set nearest [$iterm getInst]
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq "" || [dict exists $nudged [$nearest getName]]} {
    continue
  }
  lassign [$nearest getLocation] x y
  set site [[[$nearest getMaster] getSite] getWidth]
  $nearest setLocation [expr {$x + 8 * $site}] $y
  dict set nudged [$nearest getName] 1
  puts [format "eco_port: nudged %s by 8 sites, at the marker of %s" [$nearest getName] $sources]
}

# Give each wide net of a nudged cell a copy of its driver
# On the layout of 44026eb the nudge rerouted the scan enable net of link
# 2's data flops (84 loads on one BUFx24), whose far loads then read 326 ps
# at SS and 351 ps at FF. The rounds' split gives the far half of the loads
# a copy of the driver.
if {[dict size $nudged]} {
  source flow/eco_slew.tcl
  set wide_nets {}
  foreach name [dict keys $nudged] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] > 16} {
        dict set wide_nets [$net getName] $net
      }
    }
  }
  puts "eco_port: [dict size $wide_nets] wide nets on the nudged cells: [dict keys $wide_nets]"
  split_slew_nets $wide_nets
}

if {[llength $moves] || [dict size $port_wires] || [dict size $nudged]} {
  # Repair the hold that the moves cost, with the ECO rounds' margin
  # Scan enable is freed, so that the shift paths are repaired too.
  remove_fillers
  set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
  set_global_routing_layer_adjustment M2-$::env(MAX_SIGNAL_LAYER) 0.12
  global_route -start_incremental
  buffer_ports $port_wires
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 3
  set_case_analysis 0 [get_ports scan_en]

  # Legalize only the new cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before [$inst getName]]
        && ![dict exists $nudged [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off the moved nets, the nets of each new or resized cell,
  # and the nets of the cells in its rows within 0.5 um, whose pins it can
  # leave without an access point
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]
        || [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  puts "eco_port: [llength $changed] cells added or changed"
  foreach inst $changed {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - 500 || [$other_box xMin] > [$box xMax] + 500
          || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }

  # And the nets that an earlier attempt's router could not reach
  set reroute_file $build/eco_port_reroute.txt
  if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    foreach name [split [string trim [read $stream]] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set touched $name $net
      }
    }
    close $stream
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_port: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route in detail, and on DRT-1231 name the pins' nets and stop, so that
  # make runs the step again in a new session (see flow/eco.tcl)
  set_thread_count 14
  set route_command [list detailed_route -output_drc $build/reports/eco_port_drc.rpt \
    -droute_end_iter 20 -verbose 1]
  if {[catch {tee -variable route_log $route_command} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
      error "eco_port: detailed_route failed: $message"
    }
    set stream [open $reroute_file a]
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "eco_port: DRT-1231 on $pin, net [$net getName]"
      puts $stream [$net getName]
    }
    close $stream
    exit 3
  }
  global_connect
  puts "eco_port: [router_markers $build/reports/eco_port_drc.rpt] router markers"
}
write_db $build/14_port.odb

# Extract and report, after the database is written
extract_to $build/14_port_repaired.spef
report_moves "eco_port, routed"
slow_port_wires
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins clock_means
  puts [format "eco_port: %s mean %.1f ps at SS" $clock [expr {[dict get $clock_means slow] * 1e12}]]
  foreach name $moved {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne "" && [dict exists $pins [sta::find_pin "$name/CLK"]]} {
      puts [format "eco_port: %s at %.1f ps at SS, slew %.1f ps" $name \
        [expr {[dict get $pins [sta::find_pin "$name/CLK"] slow] * 1e12}] [get_property $pin slew_max]]
    }
  }
}
