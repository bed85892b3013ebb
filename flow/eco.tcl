# ECO round of mfe

set database $::env(FLOW_BUILD)/10_route.odb
set fast_corner 1
set ::clock_tree_built 1
source flow/load.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires
proc extract {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
extract

# Return the number of setup, hold and slew misses over both corners
proc misses {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack_scene $corner $side] < 0} {
        incr count
      }
    }
  }
  return [expr {$count + [sta::max_slew_violation_count]}]
}
# Print setup and hold slack at both corners, and the slew misses, in ps
# The stages before use report_corners, whose fanout count crashes OpenSTA
# (CheckFanouts::check) on the extracted database, where nothing limits
# fanout.
proc report_slack {stage} {
  foreach corner {slow fast} {
    set line "$stage: $corner"
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]
      append line [format ", %s WNS %.1f ps TNS %.1f ps" $check $worst $total]
    }
    puts $line
  }
  puts "$stage: [sta::max_slew_violation_count] slew misses"
}
report_slack "eco, routed"

if {[misses] == 0} {
  puts "eco: nothing to repair"
} else {
  # Note each net's pins and each cell's place before the edits
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set places_before {}
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair on the extracted wires
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 3
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement -verbose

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
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # Route the touched nets
  global_route -end_incremental
  set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter 30 \
    -verbose 1
  global_connect

  extract
  report_slack "eco, after the round"
  puts "eco: [llength [get_cells *]] instances"
}

write_db $build/11_eco.odb
