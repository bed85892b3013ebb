# Slew repair on the extracted wires
#
# Sourced by the ECO round, after extraction. On the
# routed layout of 43385c2, 85 nets read over the limit on the extracted
# wires, at 1.06 to 1.81 times their slew on the global route's estimate.
# Most are crossbar read-data nets from one driver to a merge gate in each
# of the eight links, whose detailed routes ran 1.3 to 1.9 times their
# bounding box. Others are bank read-data nets behind an INVx1 and a scan
# enable leaf with 58 loads.
#
# A weak driver is swapped for its SLVT twin first. The twin has the same
# footprint and pins, so the routed wires stay as they are, the extracted
# parasitics still hold, and the new slew is exact. Every inverter or buffer
# that drives a net above near_fraction of the limit is swapped, because a
# net that is rerouted beside a changed cell can end up longer than before.
# A swap is undone where it leaves less than hold_guard_ps of hold slack.
# The swaps are made before the incremental global route starts, because
# the global router takes a swapped cell's nets as changed, and the detailed
# router then stalled on them (16,461 violations after its first round for
# 296 nets, against 9,531 for 976 nets without swaps). The round makes them
# again once it is routed, for the nets that it rerouted.
#
# The nets still over cut_fraction of the limit are then split. A net that
# ends just under the limit after its swap can end just over it once the
# round has routed its neighbours again: on the layout of 43385c2, _31647_
# read 328.6 ps before the round of 72482b9, under 320 ps after its swap, and
# 320.2 ps at sign-off, so a 5% margin is kept below the limit. A net with
# 16 loads or more gets a copy of its driver for the far half of its loads.
# A net with four loads or more is cut along the data flow: the loads on
# each side of the driver are taken nearest first along the net's longer
# axis, and no hop from a segment's source to its next load or repeater is
# longer than segment_um on both axes together. This runs in the incremental
# global route. The resizer's repair that follows times the old wires only,
# so it cannot see a cut net, and it meets the single-load nets that are
# left. What the round's own extraction still finds after routing is left
# to the second round.

set slew_limit_ps 320
set near_fraction 0.8
set cut_fraction 0.95
set hold_guard_ps 10
set segment_um 35
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set units [$block getDbUnitsPerMicron]

# Return the nets with a load above a slew limit
# A design limit of the kit's 320 ps leaves every Liberty limit in force,
# the macros' 227 ps included.
proc nets_over {limit_ps report_file} {
  set_max_transition $limit_ps [current_design]
  report_check_types -max_slew -violators > $report_file
  set_max_transition $::slew_limit_ps [current_design]
  set nets {}
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 0} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  close $stream
  return $nets
}

# Return the driving pin of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Swap the drivers of the nets near the limit for their SLVT twins
# Returns the swapped cells with their former masters. A swap is undone
# where it leaves less than hold_guard_ps of hold slack.
proc swap_weak_drivers {report_file} {
  global slew_limit_ps near_fraction hold_guard_ps banned
  set near_nets [nets_over [expr {$slew_limit_ps * $near_fraction}] $report_file]
  set swapped {}
  dict for {name net} $near_nets {
    set driver [net_driver $net]
    if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_L$} $master]} {
      continue
    }
    set twin [string map {_75t_L _75t_SL} $master]
    if {$twin in $banned} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    lappend swapped [list $inst $master]
  }
  set kept {}
  foreach entry $swapped {
    lassign $entry inst master
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack ne "" && $slack < $hold_guard_ps} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
      lappend kept [list [$inst getName] $master]
    }
  }
  puts "eco: [dict size $near_nets] nets over [expr {round($near_fraction * 100)}]% of the slew limit, [llength $kept] drivers swapped to SLVT, [expr {[llength $swapped] - [llength $kept]}] swaps undone for hold"
  return $kept
}

# The macros' outlines and the macro row's height, in database units
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_row [list [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]]

# Move a place that falls on a macro to the nearest point beside it
# The point is kept 1.5 um clear of the macro, beyond the 1 um keep-out in
# front of its pins.
proc clear_of_macros {x y} {
  global macro_boxes units
  set clear [expr {round(1.5 * $units)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [lsort -integer -index 0 [list \
      [list [expr {$x - $x0}] [expr {$x0 - $clear}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $clear}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $clear}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $clear}]]]]
    lassign [lindex $moves 0] distance x y
  }
  return [list $x $y]
}

# Return the repeaters' places on the way from a segment's source to a load
# None where the load lies within segment_um of the source, counting both
# axes. Otherwise the fewest evenly spaced places that leave no hop longer
# than segment_um, along an L-shaped path. The path takes the vertical leg
# first from a source within the macro row's height, which stands in a
# channel between macros, and the horizontal leg first from elsewhere.
proc repeater_points {from to} {
  global segment_um units macro_row
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set hops [expr {int(ceil(double($length) / ($segment_um * $units)))}]
  set vertical_first [expr {$y0 > [lindex $macro_row 0] && $y0 < [lindex $macro_row 1]}]
  set first_leg [expr {$vertical_first ? abs($dy) : abs($dx)}]
  set points {}
  for {set k 1} {$k < $hops} {incr k} {
    set along [expr {double($length) * $k / $hops}]
    set on_first [expr {min($along, $first_leg)}]
    set on_second [expr {$along - $on_first}]
    if {$vertical_first} {
      set x [expr {$x0 + ($dx < 0 ? -$on_second : $on_second)}]
      set y [expr {$y0 + ($dy < 0 ? -$on_first : $on_first)}]
    } else {
      set x [expr {$x0 + ($dx < 0 ? -$on_first : $on_first)}]
      set y [expr {$y0 + ($dy < 0 ? -$on_second : $on_second)}]
    }
    lappend points [clear_of_macros [expr {round($x)}] [expr {round($y)}]]
  }
  return $points
}

# Split the nets still over the limit
# Returns the number of repeaters and copies.
proc split_slew_nets {slew_nets} {
  global block segment_um repeater_master units name_prefix
  set repeaters 0
  set cut_nets 0
  set copies 0
  set inherited 0
  dict for {name net} $slew_nets {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {$driver eq "" || [llength $loads] < 4} {
      continue
    }
    set driver_inst [$driver getInst]

    # Leave a net whose driver's input is over the cut limit already
    # Its slew comes from the net before it, which is itself on the list, and
    # a copy would load that net further while its parasitics are dropped,
    # so that the resizer's repair no longer sees it. On the first round's
    # layout of fa365e9 eco_copy_0's input read 350 ps at SS, and 22
    # scan-enable pins of u_mask_table read 306 to 333 ps.
    set input_slew 0.0
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$iterm getName]]
        set input_slew [expr {max($input_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$input_slew > $::slew_limit_ps * $::cut_fraction} {
      incr inherited
      continue
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set source_at [lindex [$driver getAvgXY] $axis]

    # Copy the driver for the far half of a wide fanout
    # The scan enable leaves (58 loads over 29 um) gain nothing from a cut.
    if {[llength $loads] >= 16 && [regexp {^(BUF|INV)x} [[$driver_inst getMaster] getName]]} {
      set input ""
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        continue
      }
      set order [lsort -integer -index 0 [lmap iterm $loads {
        list [expr {abs([lindex [$iterm getAvgXY] $axis] - $source_at)}] $iterm
      }]]
      set far [lmap entry [lrange $order [expr {[llength $order] / 2}] end] {lindex $entry 1}]
      set copy [odb::dbInst_create $block [$driver_inst getMaster] ${name_prefix}_copy_$copies]
      set copy_net [odb::dbNet_create $block ${name_prefix}_copy_${copies}_net]
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $copy setPlacementStatus PLACED
      incr copies
      continue
    }

    # Cut the loads on each side of the driver into segments
    # A segment's length is measured from its source, the driver or the
    # last repeater, to each load, on both axes. Where the next load is
    # farther than segment_um, repeaters are spaced evenly along the way to
    # it, so that no hop is longer than segment_um. Before, the distance was
    # taken along the net's longer axis alone, and each repeater stood at
    # the first load beyond segment_um, so a hop could be any length.
    lassign [$driver getAvgXY] found driver_x driver_y
    set sides {}
    foreach iterm $loads {
      set at [lindex [$iterm getAvgXY] $axis]
      dict lappend sides [expr {$at < $source_at ? "low" : "high"}] [list [expr {abs($at - $source_at)}] $iterm]
    }
    set cut 0
    dict for {side entries} $sides {
      set segment_net $net
      set from [list $driver_x $driver_y]
      foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry distance iterm
        lassign [$iterm getAvgXY] found x y
        set points [repeater_points $from [list $x $y]]
        foreach point $points {
          set repeater [odb::dbInst_create $block $repeater_master ${name_prefix}_repeater_$repeaters]
          set next_net [odb::dbNet_create $block ${name_prefix}_repeater_${repeaters}_net]
          [$repeater findITerm A] connect $segment_net
          [$repeater findITerm Y] connect $next_net
          $repeater setLocation {*}$point
          $repeater setPlacementStatus PLACED
          set segment_net $next_net
          set from $point
          incr repeaters
          set cut 1
        }
        if {$segment_net ne $net} {
          $iterm disconnect
          $iterm connect $segment_net
        }
      }
    }
    incr cut_nets $cut
  }
  puts "eco: $copies drivers copied, $repeaters repeaters on $cut_nets nets, a segment at most $segment_um um; $inherited nets left whose driver's input is over the cut limit"
  return [expr {$repeaters + $copies}]
}
