# ECO rounds of mfe
#
# The first round repairs the routed database, 10_route.odb, and writes
# 11_eco.odb. The second (ECO_ROUND=2) starts from 11_eco.odb, repairs what
# the first left on its own extraction and writes 12_eco.odb, and the third
# does the same from 12_eco.odb to 13_eco.odb. A round where nothing misses
# writes its input again unchanged. Each round names its files, cells and
# nets apart.

# Hold margin of the reset pins' repair, in ps
set reset_margin_ps 2

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input_name [dict get {1 10_route 2 11_eco 3 12_eco} $round]
set stage_name [dict get {1 11_eco 2 12_eco 3 13_eco} $round]
set name_prefix [dict get {1 eco 2 eco2 3 eco3} $round]
set database $::env(FLOW_BUILD)/$input_name.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Give the vias the sign-off extraction's resistance
# Without it the round's extraction counted every via as 0 ohm, while the
# sign-off extraction and the views give the vias the kit's figures.
source flow/cut_rc.tcl

# Extract the routed wires and annotate both corners
# extract_parasitics alone leaves the timer on its estimates, so the SPEF is
# read back at each corner. It also reorders every wire and drops the
# router's patches, so each wire is kept as its net's global wire meanwhile
# and put back afterwards, marked unordered for the next extraction.
proc extract {name} {
  global block build platform stage_name
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${stage_name}_$name.spef
  foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net] append $copy
      odb::dbWire_destroy $copy
      $net setWireOrdered 0
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/${stage_name}_$name.spef
  }
  read_sdc $::sdc_file
}

# Count the corners that miss setup or hold, and the electrical misses
proc misses {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack_scene $corner $side] < 0} {
        incr count
      }
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Return the figures that the round must not make worse
proc figures {report} {
  set result {}
  foreach corner {slow fast} {
    dict set result "setup $corner" [expr {round([sta::worst_slack_scene $corner max] * 1e13) / 10.0}]
    dict set result "hold $corner" [expr {round([sta::worst_slack_scene $corner min] * 1e13) / 10.0}]
  }
  dict set result "slew misses" [sta::max_slew_violation_count]
  dict set result "capacitance misses" [sta::max_capacitance_violation_count]
  dict set result markers [router_markers $report]
  return $result
}

# The markers of the route that the round starts from
# Each round copies the router's report that describes the database it
# writes, so that the next round reads the markers of what it starts from
# also where the first kept its input.
set markers_report $build/reports/[expr {$round == 1 ? "route_drc.rpt" : "${input_name}_markers.rpt"}]
if {$round > 1 && ![file exists $markers_report]} {
  error "eco: $markers_report is missing"
}
proc keep_markers {report} {
  global build stage_name
  set copy $build/reports/${stage_name}_markers.rpt
  if {[file exists $report]} {
    file copy -force $report $copy
  } else {
    close [open $copy w]
  }
}

set start [clock seconds]
puts "eco: round $round, from $input_name.odb"
extract routed
report_corners "eco, routed"
set before [figures $markers_report]
puts "eco: extracted in [expr {[clock seconds] - $start}] s"

# Read the signal nets at the detailed route's markers
set marked {}
if {[file exists $markers_report]} {
  set stream [open $markers_report]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marked $name $net
    }
  }
  close $stream
}
puts "eco: [dict size $marked] signal nets at the detailed route's markers"

if {[misses] + [dict size $marked] == 0} {
  puts "eco: nothing to repair"
  write_db $build/$stage_name.odb
  keep_markers $markers_report
  exit 0
}

# Swap weak drivers for their SLVT twins on the routed wires
source flow/eco_slew.tcl
swap_weak_drivers $build/reports/${name_prefix}_slew_near.rpt
set slew_nets [nets_over [expr {$slew_limit_ps * $cut_fraction}] $build/reports/${name_prefix}_slew.rpt]
puts "eco: [dict size $slew_nets] nets over [expr {round($cut_fraction * 100)}]% of the slew limit after the swaps"
source flow/eco_ports.tcl
set port_wires [slow_port_wires]

# Note each net's pins and each cell's master and place
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew and capacitance, setup, then hold
# Scan enable is freed for the hold repair, so that the shift paths get their
# buffers too.
remove_fillers
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_SIGNAL_LAYER) 0.12
global_route -start_incremental
split_slew_nets $slew_nets
buffer_ports $port_wires
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3
set_case_analysis 0 [get_ports scan_en]
source flow/reset_hold.tcl

# Repair the reset pins' hold paths of test mode, with a margin
# In scan shift test_mode bypasses the reset synchronizers, and ring_rst_n
# reaches u_events.u_ring_rst_sync.meta_q, a core register, through the
# bypass. The functional constraints hold test_mode at 0, so no repair saw
# that path, and on the round of 8836fab it ended 0.23 fs short of hold at
# SS in shift mode. This repair holds test_mode at 1, with the reset pins'
# minimum input delays of reset_hold.tcl, which each reading of the
# constraints drops.
# The view is left again at top level, because OpenSTA's set_false_path
# fails inside a procedure here (sdc_file_line reads the calling frames).
proc reset_test_view {} {
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
  set_case_analysis 1 [get_ports test_mode]
}
reset_test_view
report_checks -from [get_ports {rst_n ring_rst_n}] -path_delay min -group_path_count 2 -format end -digits 2 -scene slow
repair_timing -hold -hold_margin $reset_margin_ps
set_case_analysis 0 [get_ports test_mode]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
puts "eco: repaired in [expr {[clock seconds] - $start}] s"

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq $place} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, resized and moved cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    incr added
    continue
  }
  lassign [dict get $places_before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, [expr {[dict size $places_before] + $added - [llength [$block getInsts]]}] removed"

# Take the wires off each net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
    dict set touched $name $net
  }
}
# Take the wires off the nets of every cell beside a changed one too
# A new or moved cell can leave a neighbour's pin without an access point
# (DRT-1231), and each stop restarts the router's pin access, which takes
# about 8 minutes. Cells in the same rows within 0.5 um to either side are
# taken.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed $inst
  }
}
set bucket 5000
set cells_near {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
      dict lappend cells_near "$x,$y" $inst
    }
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 500}]
  set x1 [expr {[$box xMax] + 500}]
  set y0 [expr {[$box yMin] + 1}]
  set y1 [expr {[$box yMax] - 1}]
  for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
    for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
      if {![dict exists $cells_near "$x,$y"]} {
        continue
      }
      foreach other [dict get $cells_near "$x,$y"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco: $neighbours more nets beside the changed cells"

# Take the wires off the nets at the detailed route's markers
dict for {name net} $marked {
  dict set touched $name $net
}

# Take the wires off the nets that an earlier attempt's router could not reach
set reroute_file $build/${name_prefix}_reroute.txt
if {[file exists $reroute_file]} {
  set stream [open $reroute_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name]} {
      dict set touched $name $net
      puts "eco: taking the wires off $name, named by an earlier attempt's DRT-1231"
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
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $build/reports/congestion_$name_prefix.rpt
write_db $build/${stage_name}_placed.odb

# Route in detail
# The router can stop with DRT-1231 on a pin without an access point, also on
# a net that was not touched. A second router call in the same session then
# stalls, so the pins' nets are written down and the stage ends. make runs
# it again in a new session, which takes those nets' wires off with the
# others before the global route. tee runs its command as a list, without
# substitution, so the command is built as one. The iterations are bounded
# at 20, because on the layout of 9276b9f the router still had 8,727
# violations after two rounds of a 835-net patch, and the routed database is
# kept when the round leaves markers. The router gets 14 threads, as in the
# detailed route stage, since nothing runs beside it.
set_thread_count 14
set route_command [list detailed_route \
  -output_drc $build/reports/${name_prefix}_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0} {
    error "eco: detailed_route failed: $message"
  }
  set stream [open $reroute_file a]
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco: DRT-1231 on $pin, net [$net getName]"
    puts $stream [$net getName]
  }
  close $stream
  puts "eco: route again in a new session"
  exit 3
}
global_connect
puts "eco: routed in [expr {[clock seconds] - $start}] s"

# Report the router's markers
puts "eco: [router_markers $build/reports/${name_prefix}_drc.rpt] router markers"

# Extract again and report
extract repaired

# Swap the weak drivers of the rerouted nets too
swap_weak_drivers $build/reports/${name_prefix}_slew_routed.rpt
report_corners "eco, after the round"
puts "eco: [llength [get_cells *]] instances"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene fast
puts "eco: hold from the reset pins in test mode, after the round"
reset_test_view
report_checks -from [get_ports {rst_n ring_rst_n}] -path_delay min -group_path_count 2 -format end -digits 2 -scene slow
report_checks -from [get_ports {rst_n ring_rst_n}] -path_delay min -group_path_count 2 -format end -digits 2 -scene fast
set_case_analysis 0 [get_ports test_mode]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Keep the routed database if the round left anything worse
# A round before the last may leave up to 10 router markers, because the
# next round takes the wires off their nets and routes them again. Without
# this, one marker made each round keep its input and repeat the same edits.
set after [figures $build/reports/${name_prefix}_drc.rpt]
set worse {}
set marker_allowance [expr {$round < 3 ? 10 : 0}]
foreach {name value} $after {
  set limit [dict get $before $name]
  if {$name eq "markers"} {
    set limit [expr {$limit + $marker_allowance}]
  }
  if {$name eq "markers" || [string match *misses $name] ? $value > $limit : $value < min($limit, 0.0)} {
    lappend worse [format "%s %s (was %s)" $name $value $limit]
  }
}
if {[llength $worse]} {
  puts "eco: kept $input_name.odb, because the round left worse: [join $worse {, }]"
  file copy -force $build/$input_name.odb $build/$stage_name.odb
  keep_markers $markers_report
} else {
  write_db $build/$stage_name.odb
  keep_markers $build/reports/${name_prefix}_drc.rpt
}
puts "eco: done in [expr {[clock seconds] - $start}] s"
