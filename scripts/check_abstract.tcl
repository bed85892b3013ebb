# Timing abstract against flat timing

set view_corner $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view_corner]
set views $::env(VIEWS)
set abstract $::env(ABSTRACT)/mfe_$corner.lib
set work $::env(CHECK_DIR)
file mkdir $work
set failures 0

proc fail {text} {
  puts "check_abstract: FAIL $text"
  incr ::failures
}

# Read the arcs of the abstract
# Every line of the cell must be one that is understood, so that an arc of
# an unknown kind fails instead of going unchecked.
puts "check_abstract: reading $abstract"
set stream [open $abstract]
set lines [split [read $stream] \n]
close $stream
set arcs {}
set capacitance {}
set in_cell 0
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {!$in_cell} {
    if {[regexp {^time_unit\s*:\s*"(\S+)"} $text -> unit] && $unit ne "1ps"} {
      fail "time unit $unit, not 1ps"
    }
    if {[regexp {^capacitive_load_unit\s*\((\S+)\)} $text -> unit] && $unit ne "1,fF"} {
      fail "capacitance unit $unit, not 1,fF"
    }
    if {[regexp {^cell\s*\("?mfe"?\)\s*\{$} $text]} {
      set in_cell 1
    }
    continue
  }
  if {[regexp {^(pin|pg_pin)\("([^"]+)"\)\s*\{$} $text -> group name]} {
    set port $name
    set related ""
  } elseif {[regexp {^bus\("[^"]+"\)\s*\{$} $text]} {
    set port ""
  } elseif {[regexp {^capacitance\s*:\s*([-0-9.eE]+);$} $text -> value]} {
    if {$port ne ""} {
      dict set capacitance $port $value
    }
  } elseif {[regexp {^related_pin\s*:\s*"([^"]+)";$} $text -> related]} {
  } elseif {[regexp {^timing_type\s*:\s*(\w+);$} $text -> type]} {
    if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      fail "line $number: timing type $type is not compared"
    }
  } elseif {[regexp {^(rise|fall)_constraint\(scalar\)\s*\{$} $text -> transition]} {
    set table [list constraint $transition]
  } elseif {[regexp {^cell_(rise|fall)\(scalar\)\s*\{$} $text]} {
    set table {}
  } elseif {[regexp {^cell_(rise|fall)\(\w+\)\s*\{$} $text -> transition]} {
    set table [list delay $transition]
    set index {}
  } elseif {[regexp {^(rise|fall)_transition\(\w+\)\s*\{$} $text]} {
    set table {}
  } elseif {[regexp {^index_1\("([^"]+)"\);$} $text -> values]} {
    set index [lmap value [split $values ,] {string trim $value}]
  } elseif {[regexp {^values\("([^"]+)"\);$} $text -> values]} {
    set values [lmap value [split $values ,] {string trim $value}]
    if {![llength $table]} {
      continue
    }
    lassign $table kind transition
    if {$kind eq "constraint"} {
      set check [dict get {setup_rising setup hold_rising hold} $type]
      dict set arcs [list $port $related $check $transition] [lindex $values 0]
    } elseif {[llength $index] < 2 || [llength $index] != [llength $values]} {
      fail "line $number: the delay table of $port has no index of its size"
    } else {
      dict set arcs [list $port $related output $transition] [list $index $values]
    }
  } elseif {[regexp {^(\}|timing\(\)\s*\{|direction\s*:\s*\w+;|clock\s*:\s*true;|timing_sense\s*:\s*\w+;|area\s*:\s*[0-9.]+;?|is_macro_cell\s*:\s*true;|bus_type\s*:\s*\w+;|pg_type\s*:\s*\w+;|voltage_name\s*:\s*"?\w+"?;)$} $text]} {
  } elseif {$text ne ""} {
    fail "line $number: cannot read '$text'"
  }
}
if {![dict size $arcs]} {
  fail "no arcs in $abstract"
}
puts "check_abstract: [dict size $arcs] arcs in the abstract"

# Write the views constraints without port delays and derates
# write_timing_model leaves the derates out of every arc, so the flat timing
# leaves them out too. The port delays are set below, 0 from each clock.
set stream [open $views/mfe_views.sdc]
set sdc_lines [split [read $stream] \n]
close $stream
set load ""
set kept {}
foreach line $sdc_lines {
  if {[regexp {^set_load\s+(\S+)\s+\[all_outputs\]} $line -> load]} {
  }
  if {[regexp {^(source /opt/signoff/|set \w+ \[at_mean_arrival |set_input_delay |set_output_delay |set_timing_derate )} $line]} {
    continue
  }
  lappend kept $line
}
if {$load eq ""} {
  fail "no set_load on all outputs in $views/mfe_views.sdc"
  set load 0
}
set sdc_file $work/flat_$corner.sdc
set stream [open $sdc_file w]
puts $stream [join $kept \n]
close $stream

# Time the routed netlist with its parasitics
set netlist $views/mfe.v
set ::clock_tree_built 1
source flow/load.tcl
read_spef $views/mfe_$corner.spef
set_propagated_clock [all_clocks]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set outputs [all_outputs]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} {
    lappend inputs $port
  }
}

# Measure clock to output from each clock's rising edge
set flat {}
set_output_delay 0 -clock [lindex $clocks 0] $outputs
foreach clock [lrange $clocks 1 end] {
  set_output_delay 0 -clock $clock -add_delay $outputs
}
sta::worst_slack_cmd max
foreach port $outputs {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock edge]} {
        continue
      }
      if {$edge ne "^"} {
        fail "[get_name $port] is launched by a falling edge of $clock"
        continue
      }
      set key [list [get_name $port] $clock output $transition]
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $flat $key] || $time > [dict get $flat $key]} {
        dict set flat $key $time
      }
    }
    $paths finish
  }
}
puts "check_abstract: [llength $outputs] outputs timed"

# Measure setup and hold at each input
# Each input is 0 from every clock, and only paths captured by the same
# clock count, as in the timing model. The clocks are kept apart so that a
# path from another clock does not take an endpoint's place.
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
set_input_delay 0 -clock [lindex $clocks 0] $inputs
foreach clock [lrange $clocks 1 end] {
  set_input_delay 0 -clock $clock -add_delay $inputs
}
foreach port $inputs {
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set launch [sta::get_property $end startpoint_clock]
      set capture [$end target_clk]
      if {$launch eq "NULL" || $capture eq "NULL" || [get_name $launch] ne [get_name $capture]} {
        continue
      }
      set role [$end check_role]
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {$role in {setup recovery}} {
        set check setup
        set time [expr {($arrival - $latency + $margin) * 1e12}]
      } elseif {$role in {hold removal}} {
        set check hold
        set time [expr {($latency - $arrival + $margin) * 1e12}]
      } else {
        continue
      }
      set key [list [get_name $port] [get_name $capture] $check $transition]
      if {![dict exists $flat $key] || $time > [dict get $flat $key]} {
        dict set flat $key $time
      }
    }
  }
}
puts "check_abstract: [llength $inputs] inputs timed"

# Compare each figure with its arc, within 1% or 2 ps
# The top reads an output arc at the pin's own capacitance plus its load.
set worst {0 {} 0 0}
set ports {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $arcs]]] {
  lassign $key port clock kind transition
  if {![dict exists $flat $key]} {
    fail "$port $kind $transition from $clock is in the abstract but not in the flat timing"
    continue
  }
  if {![dict exists $arcs $key]} {
    fail "$port $kind $transition from $clock is in the flat timing but not in the abstract"
    continue
  }
  set figure [dict get $flat $key]
  if {$kind eq "output"} {
    lassign [dict get $arcs $key] index values
    set cap [expr {[dict get $capacitance $port] + $load}]
    set i 0
    while {$i < [llength $index] - 2 && $cap > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    set model [expr {$y0 + ($y1 - $y0) * ($cap - $x0) / ($x1 - $x0)}]
  } else {
    set model [dict get $arcs $key]
  }
  set difference [expr {abs($model - $figure)}]
  lappend ports $port
  if {$difference > [lindex $worst 0]} {
    set worst [list $difference $key $figure $model]
  }
  if {$difference > max(2.0, 0.01 * abs($figure))} {
    fail [format "%s %s %s from %s: flat %.2f ps, abstract %.2f ps" $port $kind $transition $clock $figure $model]
  }
}

# Report the result
set compared [llength [lsort -unique $ports]]
lassign $worst difference key figure model
puts [format "check_abstract: %s, %d ports, %d arcs compared, worst difference %.2f ps (%s: flat %.2f, abstract %.2f)" \
  $corner $compared [dict size $arcs] $difference $key $figure $model]
if {$failures} {
  puts "check_abstract: FAIL $corner, $failures failures"
  exit 1
}
puts "check_abstract: PASS $corner"
