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

# Hang each macro on the register tree, 60 ps ahead of its drivers
# The early clock gives the macro inputs their 50 ps of hold, and the read
# data gains the same time. Each macro gets a buffer of its own beside its
# clock pin, fed from the tree net whose arrival is nearest the target.
# Only nets within 60 um are taken, so that the branch to the buffer stays
# short. The buffer's delay is guessed first and then measured, and a second
# pass picks the net again with the measured delay.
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
proc nearest_source {candidates target pin_x pin_y} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > 60.0} {
      continue
    }
    set cost [expr {abs($arrival - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

set lead 60.0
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
  set source [nearest_source $candidates [expr {$drivers($macro) - $lead - 25.0}] $pin_x $pin_y]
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
