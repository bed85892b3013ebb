# Clock tree of mfe

set database $::env(FLOW_BUILD)/7_place.odb
set fast_corner 1
source flow/load.tcl
source flow/report.tcl

set block [ord::get_db_block]

# Time the clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is far above M5's, which the
# tree is routed on.
set_wire_rc -clock -layer M5

# Take the macros off the clock
# The tree builder would put them on a tree of their own, clocked well ahead
# of the registers. They are hung on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}
puts "cts: [llength $macros] macros taken off the clock"

# Build the tree through the clock gates
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the nets of the core tree above the clock gates
proc tree_nets {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Return the slow corner's mean clock arrival at a pin in ps
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

# Return the mean clock arrival of the registers that drive a macro
proc driver_arrival {macro} {
  set name [$macro getName]
  set arrivals {}
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
      foreach clock_pin [get_pins -quiet -of_objects $start -filter "lib_pin_name == CLK"] {
        set arrival [clock_arrival $clock_pin]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Collect the tree nets above the clock gates with their arrival
# They are the sources that the port registers, the clock gates and the
# macros below are hung from.
set candidates {}
foreach net [tree_nets clk] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y]]
  if {$arrival eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend candidates [list $net $arrival $x $y]
}
puts "cts: [llength $candidates] tree nets above the clock gates"

# Return the tree net nearest a target arrival around a point
# An arrival later than the target costs late_weight times as much as an
# earlier one, because the tree's levels lie 30 to 60 ps apart and a late
# clock here costs hold buffers on every input of the sinks.
proc nearest_source {candidates target pin_x pin_y {late_weight 3.0}} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > 60.0} {
      continue
    }
    set miss [expr {$arrival - $target}]
    set cost [expr {($miss > 0 ? $late_weight * $miss : -$miss) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# Clock the late ingress port registers earlier
# The ingress inputs' budgets count from the mean clock arrival, with a
# minimum input delay of 0. The tree builder left some of these registers on
# leaf buffers at the end of long branch wires: on the placed layout of
# 02fbe46 four in_mask registers were clocked 30 ps after the mean at SS
# (mid of early and late), and their input hold paths needed 67 ps of added
# delay with the OCV derates. Each leaf group of these registers that is
# clocked over 10 ps after the mean gets a clock buffer of its own near them,
# fed from the tree net whose arrival gives the registers the mean less
# 25 ps. A tree net feeds at most two of these buffers, because each adds
# load above the other leaves of that net. In the first run of this hook
# on the netlist of 860343d, 33 groups within 10 ps of the mean took a
# buffer, 20 of them on one net, and delayed its other leaves' ingress
# registers to 22 ps after the mean. The
# buffer is kept only where it clocks the group at least 5 ps earlier and
# no more than 38 ps ahead of the mean, inside the port registers' 46.85 ps
# window; otherwise the group goes back to its leaf. The input side has
# over 140 ps of setup slack to give.
set port_lead 25.0
set latencies [dict get [::clock_arrival::latencies] clk]
set total 0.0
dict for {pin corners} $latencies {
  set total [expr {$total + [dict get $corners slow] * 1e12}]
}
set mean_arrival [expr {$total / [dict size $latencies]}]
set port_target [expr {$mean_arrival - $port_lead}]
set ingress_ports [get_ports {in_valid in_data[*] in_mask[*] in_tag[*] in_last}]
set port_groups {}
foreach cell [get_fanout -from $ingress_ports -endpoints_only -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match *DF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict lappend port_groups [[$clock_pin getNet] getName] $inst
}
puts [format "cts: mean arrival %.1f ps, ingress port registers on %d leaf nets, target %.1f ps" \
  $mean_arrival [dict size $port_groups] $port_target]

# Return the mean slow arrival at the clock pins of some instances
proc mean_pin_arrival {insts} {
  set arrivals [lmap inst $insts {clock_arrival [get_pins [$inst getName]/CLK]}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set port_buffers {}
set index 0
dict for {leaf insts} $port_groups {
  set before [mean_pin_arrival $insts]
  if {$before <= $mean_arrival + 10.0} {
    continue
  }
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $insts]}]
    set y [expr {$y + $inst_y / [llength $insts]}]
  }
  set master [[ord::get_db] findMaster [expr {[llength $insts] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
  set buffer [odb::dbInst_create $block $master port_clock_buffer_$index]
  set branch [odb::dbNet_create $block port_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach inst $insts {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set source [nearest_source $candidates [expr {$port_target - 45.0}] $x $y]
  [$buffer findITerm A] connect [lindex $source 0]
  lappend port_buffers [list $buffer $branch $insts $source $x $y $before $leaf]
  incr index
}
estimate_parasitics -placement
set picked {}
set feeds {}
foreach entry $port_buffers {
  lassign $entry buffer branch insts source x y before leaf
  set delay [expr {[mean_pin_arrival $insts] - [lindex $source 1]}]
  set free [lmap candidate $candidates {
    if {[dict exists $feeds [lindex $candidate 0]] && [dict get $feeds [lindex $candidate 0]] >= 2} {
      continue
    }
    set candidate
  }]
  set better [nearest_source $free [expr {$port_target - $delay}] $x $y]
  dict incr feeds [lindex $better 0]
  if {[lindex $better 0] ne [lindex $source 0]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $better 0]
    set source $better
  }
  lappend picked [list $buffer $branch $insts $source $before $leaf]
}
estimate_parasitics -placement

# Keep a group's new buffer only where it clocks the group earlier and
# inside the window, and hang the group back on its leaf otherwise
set moved 0
foreach entry $picked {
  lassign $entry buffer branch insts source before leaf
  set after [mean_pin_arrival $insts]
  set kept [expr {$after <= $before - 5.0 && $after >= $mean_arrival - 38.0}]
  puts [format "cts: %d ingress registers of %s at %.1f ps, from %s (%.1f ps) at %.1f ps, %s" \
    [llength $insts] $leaf $before [[lindex $source 0] getName] [lindex $source 1] $after \
    [expr {$kept ? "kept" : "hung back"}]]
  if {$kept} {
    incr moved [llength $insts]
    continue
  }
  set original [$block findNet $leaf]
  foreach inst $insts {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $original
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
}
estimate_parasitics -placement
puts "cts: $moved ingress registers clocked earlier"

# Move single late ingress registers to a nearby leaf
# A group hung back above can keep a register far after the mean. On the
# routed layout of 9276b9f u_ingress.beat_tag_q[8], alone on its leaf and
# 31 ps after the mean here, was 48.6 ps after it at SS in sign-off (limit
# 46.85). Each register still more than 15 ps after the mean, latest first,
# moves to the nearest leaf or port clock net within 40 um whose registers
# are clocked between 25 ps before and 5 ps after the mean. A net takes at
# most three of them, since each adds load to its buffer. A move is undone
# unless the register then lies within 35 ps before and 15 ps after the
# mean, which leaves 12 ps of the window for the routed clock wires.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]] && ![string match port_clock_* [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set arrival [mean_pin_arrival $sinks]
  if {$arrival < $mean_arrival - 25.0 || $arrival > $mean_arrival + 5.0} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lappend leaves [list $net $arrival $x $y]
}
set late {}
foreach inst [concat {*}[dict values $port_groups]] {
  set before [mean_pin_arrival [list $inst]]
  if {$before > $mean_arrival + 15.0} {
    lappend late [list $inst $before]
  }
}
set rehung {}
set taken {}
foreach entry [lsort -real -decreasing -index 1 $late] {
  lassign $entry inst before
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 40.0
  foreach leaf $leaves {
    lassign $leaf net arrival leaf_x leaf_y
    if {[dict exists $taken $net] && [dict get $taken $net] >= 3} {
      continue
    }
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "cts: %s at %.1f ps has no leaf in reach" [$inst getName] $before]
    continue
  }
  set original [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr taken $best
  lappend rehung [list $inst $original $best $before]
}
estimate_parasitics -placement
foreach entry $rehung {
  lassign $entry inst original leaf before
  set after [mean_pin_arrival [list $inst]]
  set kept [expr {$after >= $mean_arrival - 35.0 && $after <= $mean_arrival + 15.0}]
  puts [format "cts: %s from %s at %.1f ps to %s at %.1f ps, %s" [$inst getName] \
    [$original getName] $before [$leaf getName] $after [expr {$kept ? "kept" : "put back"}]]
  if {!$kept} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $original
  }
}

# Remove the leaf buffers that no register is left on
set emptied [lsort -unique [lmap entry $rehung {[lindex $entry 1] getName}]]
foreach name $emptied {
  set original [$block findNet $name]
  if {[llength [$original getITerms]] > 1} {
    continue
  }
  set driver [[$original getFirstOutput] getInst]
  puts "cts: [$driver getName] removed with its empty leaf $name"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $original
}
estimate_parasitics -placement

# Clock each gated branch no later than the registers that feed it
# The tree builder balances a branch behind a clock gate against the free
# branches only coarsely. On the placed layout of 02fbe46 the event
# snapshot, which copies the counters on its own gated clock, was clocked
# after the counters, and its 512 one-cell paths took about 500 hold
# buffers. Each gate whose registers are clocked later than the registers
# that feed them is moved to an earlier tree net, so that its registers
# arrive 10 ps ahead of their drivers. A move is kept only where it makes
# the branch earlier and leaves it within 40 ps of its drivers.
proc gated_sinks {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc feeding_arrival {sinks} {
  set arrivals {}
  foreach inst [lrange $sinks 0 47] {
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells] {
      if {[sta::sta_to_db_inst $start] in $sinks} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $start -filter "lib_pin_name == CLK"] {
        set arrival [clock_arrival $clock_pin]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [gated_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  set clock_pin [get_pins [$gate getName]/CLK]
  set gate_arrival [clock_arrival $clock_pin]
  if {$gate_arrival eq ""} {
    continue
  }
  set before [mean_pin_arrival $sinks]
  set feeding [feeding_arrival $sinks]
  if {$feeding eq "" || $before <= $feeding} {
    puts [format "cts: gate %s, %d registers at %.1f ps, fed from %s ps, left" \
      [$gate getName] [llength $sinks] $before [expr {$feeding eq "" ? "no register" : [format %.1f $feeding]}]]
    continue
  }
  set original [[$gate findITerm CLK] getNet]
  set driver [$original getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set source_arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y]]
  set target [expr {$source_arrival - ($before - ($feeding - 10.0))}]
  lassign [[$gate findITerm CLK] getAvgXY] -> x y
  set source [nearest_source $candidates $target $x $y]
  if {$source eq "" || [lindex $source 0] eq $original} {
    continue
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $source 0]
  estimate_parasitics -placement
  set after [mean_pin_arrival $sinks]
  set kept [expr {$after <= $before - 5.0 && $after >= $feeding - 40.0}]
  puts [format "cts: gate %s, %d registers at %.1f ps, fed from %.1f ps, from %s (%.1f ps) at %.1f ps, %s" \
    [$gate getName] [llength $sinks] $before $feeding [[lindex $source 0] getName] [lindex $source 1] $after \
    [expr {$kept ? "kept" : "put back"}]]
  if {!$kept} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $original
    estimate_parasitics -placement
  }
}

# Hang each macro on the register tree, 65 ps ahead of its drivers
# The early clock gives the macro inputs their 50 ps of hold, and the read
# data gains the same time. Each macro gets a buffer of its own beside its
# clock pin, fed from the tree net whose arrival is nearest the target.
# With the nearest net on either side, three of the four banks of 02fbe46
# came out only 33 to 36 ps ahead, and their 1,024 write-data inputs took
# most of the 1,659 hold buffers of the stage; a later arrival is therefore
# weighed three times an earlier one.
# Only nets within 60 um are taken, so that the branch to the buffer stays
# short. The buffer's delay is guessed first and then measured, and a second
# pass picks the net again with the measured delay.
set lead 65.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach macro $macros {
  set drivers($macro) [driver_arrival $macro]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set box [$macro getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set branch [odb::dbNet_create $block macro_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  $buffer setLocation [expr {$pin_x + $side * 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  set source [nearest_source $candidates [expr {$drivers($macro) - $lead - 70.0}] $pin_x $pin_y]
  [$buffer findITerm A] connect [lindex $source 0]
  set hooked($macro) [list $buffer $source $pin_x $pin_y]
  incr index
}
estimate_parasitics -placement

# Pick each source again with the buffer's measured delay
foreach macro $macros {
  lassign $hooked($macro) buffer source pin_x pin_y
  set arrival [clock_arrival [get_pins [$macro getName]/clk]]
  set delay [expr {$arrival - [lindex $source 1]}]
  set better [nearest_source $candidates [expr {$drivers($macro) - $lead - $delay}] $pin_x $pin_y]
  if {[lindex $better 0] ne [lindex $source 0]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $better 0]
    set hooked($macro) [list $buffer $better $pin_x $pin_y]
  }
}
estimate_parasitics -placement

# Report the lead of each macro over its drivers
foreach macro $macros {
  lassign $hooked($macro) buffer source
  set arrival [clock_arrival [get_pins [$macro getName]/clk]]
  puts [format "cts: %s from %s (%.1f ps), clocked at %.1f ps, drivers at %.1f ps, lead %.1f ps" \
    [$macro getName] [[lindex $source 0] getName] [lindex $source 1] $arrival $drivers($macro) [expr {$drivers($macro) - $arrival}]]
}

# Order each core chain by clock leaf
# The stitching stage ordered the chains by place alone, so that about two
# thirds of the shift paths crossed from one leaf of the tree to another and
# a tenth had their capture clock over 10 ps later than their launch clock.
# Each chain now visits the flops of one leaf net after another, the leaf
# groups and the flops within them in the same loop from the west edge and
# back, so that only the steps between groups cross a leaf. The chains keep
# their flops and their pins.
proc chain_head {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set iterm [chain_head $net]] ne ""} {
    set inst [$iterm getInst]
    if {[lsearch -exact $flops $inst] >= 0} {
      error "cts: chain $chain loops at [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc leaf_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set placed {}
  dict for {leaf members} $groups {
    lappend placed [list {*}[centre $members] $members]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set outward [lsort -integer -index 0 [lrange $placed 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $placed $half end]]
  set order {}
  foreach group $outward {
    set members [lmap inst [lindex $group 2] {list [lindex [$inst getLocation] 0] $inst}]
    lappend order {*}[lmap item [lsort -integer -index 0 $members] {lindex $item 1}]
  }
  foreach group $back {
    set members [lmap inst [lindex $group 2] {list [lindex [$inst getLocation] 0] $inst}]
    lappend order {*}[lmap item [lsort -integer -decreasing -index 0 $members] {lindex $item 1}]
  }
  return [list $order [dict size $groups]]
}

proc restitch {chain flops} {
  set block [ord::get_db_block]
  set head [chain_head [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set net [$head getNet]
  set output_buffer [[$block findInst scan_out_${chain}_output_buffer] findITerm A]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $output_buffer disconnect
  $output_buffer connect $net
}

set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  if {$chain < 15} {
    lassign [leaf_order $flops] flops leaves
    restitch $chain $flops
    puts "cts: chain $chain, [llength $flops] flops on $leaves leaf nets"
  }
  set clock [expr {$chain < 15 ? "clk" : "ring_clk"}]
  puts $chain_file "$chain $clock [llength $flops] [lmap inst $flops {$inst getName}]"
}
close $chain_file

# Measure the port budgets on the built tree
set ::clock_tree_built 1
read_sdc constraints/mfe_func.sdc
estimate_parasitics -placement
report_clock_skew
report_corners "cts, before repair"

# Repair setup, then hold with whole-drive buffers
# Scan enable is freed for the hold repair, so that the shift paths from
# each flop to the next get their buffers too. Hold is repaired without a
# margin here, because the global route stage repairs it again on routed
# estimates.
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0
set_case_analysis 0 [get_ports scan_en]
source flow/reset_hold.tcl

# Legalize
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_design_area
puts "cts: [llength [get_cells *]] instances"
report_clock_skew
report_corners cts
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene slow
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene fast

write_db $build/8_cts.odb
