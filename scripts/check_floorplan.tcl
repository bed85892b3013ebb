# Floorplan and scan check

set failures 0
proc pass {message} {
  puts "check_floorplan: ok    $message"
}
proc fail {message} {
  puts "check_floorplan: FAIL  $message"
  incr ::failures
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# Read the flow settings
set settings {}
set stream [open flow/flow.mk]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\w+)\s*[:?]?=\s*(\S+)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : [dict get $settings FLOW_BUILD]}]

# Read the placed design
set database $::env(CHECK_DB)
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Hold the settings to the targets
check {[dict get $settings CORE_UTILIZATION] == 0.46} "starting utilization setting [dict get $settings CORE_UTILIZATION] is 0.46"
check {[dict get $settings CORE_ASPECT] == 1.6} "aspect setting [dict get $settings CORE_ASPECT] is 1.6"
check {[dict get $settings MAX_SIGNAL_LAYER] eq "M7"} "top signal layer setting [dict get $settings MAX_SIGNAL_LAYER] is M7"

# Check the core's shape
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - 1.6) <= 0.01} [format "core %.2f x %.2f um, aspect %.3f (1.6 wider than tall)" $core_width $core_height $aspect]

# Check the starting utilization, macros counted
# The synthesized area comes from the synthesis report, since placement
# adds taps, buffers and larger scan flops.
set macros {}
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set synth_area -1
set stream [open $build/synth/stat.txt]
regexp {Chip area for module '\\mfe': ([0-9.]+)} [read $stream] -> synth_area
close $stream
# The core keeps the outline sized at RTL freeze, so the utilization follows
# the netlist. At 46.6% (44026eb) global route had no overflow.
set utilization [expr {100 * ($synth_area + $macro_area) / ($core_width * $core_height)}]
check {abs($core_width - 209.952) < 0.001 && abs($core_height - 131.220) < 0.001} [format "core outline %.3f x %.3f um is that of the RTL freeze" $core_width $core_height]
check {$utilization >= 45.5 && $utilization <= 47.0} [format "utilization at the floorplan %.2f%% (45.5%% to 47%%), %.0f um2 of cells and %.0f um2 of macros" $utilization $synth_area $macro_area]

# Check the macro orientations
# Banks stand in mirrored pairs, MY on the west and R0 on the east, and
# nothing is rotated.
set banks {}
set queues {}
foreach inst $macros {
  set orient [$inst getOrient]
  check {$orient in {R0 MY}} "[$inst getName] is $orient, not rotated"
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend banks [list [lindex [$inst getLocation] 0] $inst] }
    fakeram7_64x21 { lappend queues [list [lindex [$inst getLocation] 0] $inst] }
  }
}
set banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
set index 0
foreach inst $banks {
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  check {[$inst getOrient] eq $wanted} "bank [$inst getName] is [$inst getOrient], position $index in its pair wants $wanted"
  incr index
}
check {[llength $banks] % 2 == 0} "[llength $banks] banks form pairs"

# Check the keep-out strips in front of each pin edge
# The floorplan leaves a hard strip of about 1 um, the only keep-out, in
# front of the pin edge, for the full height of the macro.
set strips {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_west [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$pin_west ? [$box xMin] : [$box xMax]}]
  set found 0
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    set depth [um [expr {$x2 - $x1}]]
    set touches [expr {$pin_west ? $x2 == $edge : $x1 == $edge}]
    if {$touches && $depth >= 0.9 && $depth <= 1.2 && $y1 <= [$box yMin] + 1 && $y2 >= [$box yMax] - 1} {
      set found 1
    }
  }
  check {$found} "[$inst getName] has a 1 um keep-out strip in front of its pin edge"
}
check {[llength $strips] == [llength $macros]} "[llength $strips] keep-outs for [llength $macros] macros, none other"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells inside the keep-out strips"

# Check the pin sides and layers
set die [$block getDieArea]
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong {}
set layers_wrong {}
set link_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set where [side $bterm]
  if {[regexp {^eg_\w+\[(\d+)\]$} $name -> bit]} {
    set wanted north
    if {$layer ni {M5 M7}} {
      lappend layers_wrong $name
    }
    set width [expr {[string match eg_data* $name] ? 256 : ([string match eg_tag* $name] ? 12 : 1)}]
    set link [expr {$bit / $width}]
    set x [[$bterm getBBox] xMin]
    if {[dict exists $link_spans $link]} {
      lassign [dict get $link_spans $link] low high
      dict set link_spans $link [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set link_spans $link [list $x $x]
    }
  } elseif {[string match in_* $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$where ne $wanted} {
    lappend wrong "$name ($where)"
  }
  if {[scan $layer M%d number] == 1 && $number > 7} {
    lappend layers_wrong $name
  }
}
check {[llength $wrong] == 0} "pin sides: egress north, ingress south, the rest west ([llength $wrong] wrong: [lrange $wrong 0 4])"
check {[llength $layers_wrong] == 0} "pin layers: egress on M5 and M7, every signal pin at or below M7 ([llength $layers_wrong] wrong)"
set ordered 1
for {set link 1} {$link < 8} {incr link} {
  if {[lindex [dict get $link_spans [expr {$link - 1}]] 1] >= [lindex [dict get $link_spans $link] 0]} {
    set ordered 0
  }
}
check {$ordered && [dict size $link_spans] == 8} "egress links 0 to 7 in order from the west end"

# Check that M8 and M9 carry only the supply
# The wires are read from a DEF of the database, because dbWire has no
# shape list in Tcl. Only the NETS section holds signal wiring.
set upper_signal 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  set def_file [file join $build check_floorplan_wires.def]
  write_def $def_file
  set stream [open $def_file]
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {(ROUTED|NEW) M(8|9) } $line]} {
      incr upper_signal
    }
  }
  close $stream
  file delete $def_file
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check {$upper_signal == 0} "$upper_signal signal wire shapes on M8 or M9"
check {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply straps on M8 and M9 ([lsort [dict keys $supply_layers]])"

# Check the pitch of each rail's straps on M8 and M9
# The flow puts a 2 um M8 strap of each rail every 10 um, and three M9
# straps of each rail 6 um apart every 40 um, so a rail's widest gap is
# 10 um on M8 and 28 um on M9. A missing strap doubles a gap.
foreach {layer widest} {M8 10.0 M9 28.0} {
  foreach name {VDD VSS} {
    set horizontal [expr {$layer eq "M8"}]
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[um [expr {min([$box getDX], [$box getDY])}]] < 1.9} {
          continue
        }
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        lappend centres [format %.2f [um $centre]]
      }
    }
    set centres [lsort -real -unique $centres]
    set low [um [expr {$horizontal ? [$core yMin] : [$core xMin]}]]
    set high [um [expr {$horizontal ? [$core yMax] : [$core xMax]}]]
    set gap 0.0
    set previous $low
    foreach centre [concat $centres $high] {
      set gap [expr {max($gap, $centre - $previous)}]
      set previous $centre
    }
    check {[llength $centres] > 0 && $gap <= $widest + 0.01} \
      [format "%s straps on %s: %d, widest gap %.2f um (at most %.1f)" $name $layer [llength $centres] $gap $widest]
  }
}

# Trace the scan chains
# A chain runs from scan_in through each flop's SI to its QN, and through
# any buffer or inverter that repair has put on the way, to scan_out.
set kept {}
set stream [open $build/synth/instances.txt]
foreach {path type} [read $stream] {
  if {$type in {mfe_sync mfe_reset_sync}} {
    lappend kept [string map {[ \\[ ] \\]} $path].
  }
}
close $stream
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return none
}
# Find the next stage of a chain behind a net, through buffers and inverters
proc next_stage {net scan_out} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
    set net [lindex $nets $index]
    if {$scan_out in [$net getBTerms]} {
      return end
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}
set in_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set clocks {}
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set inst [next_stage $net $scan_out]
    if {$inst eq "end"} {
      set ended 1
      break
    }
    if {$inst eq "NULL" || [dict exists $in_chain [$inst getName]]} {
      break
    }
    incr length
    dict set in_chain [$inst getName] $chain
    dict set clocks [clock_of $inst] 1
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  set wanted [expr {$chain == 15 ? "ring_clk" : "clk"}]
  check {$ended && [dict keys $clocks] eq $wanted} "chain $chain: $length flops on [dict keys $clocks], [expr {$ended ? "ends" : "does not end"}] at scan_out\[$chain\]"
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check {$spread <= 1} "the 15 chains on clk are balanced ([tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops)"

# Check that every scan flop is in a chain and no synchronizer stage is
set outside 0
set synchronizers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $in_chain $name]} {
    incr outside
  }
  foreach prefix $kept {
    if {[string first $prefix $name] == 0 && [string match SDFH* $master]} {
      incr synchronizers
    }
  }
}
check {$outside == 0} "$outside scan flops outside the chains"
check {$synchronizers == 0} "$synchronizers synchronizer stages made scan flops"

# Give the verdict
if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
