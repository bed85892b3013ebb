# Repeaters on the long nets that miss slew on the extracted wires
#
# Sourced by the ECO round, after extraction and before its repair. The
# crossbar's broadcast nets run east-west across the north band from one
# driver to a merge gate in each of the eight links. On the routed layout of
# 43385c2, 85 nets read over 320 ps on the extracted wires, at 1.06 to 1.81
# times their slew on the global route's estimate, because their detailed
# routes ran 1.3 to 1.9 times their bounding box (u_xbar.g1054, an INVx8
# with eight loads over 135 um, routed 235 um, 511 ps). The resizer then put
# its buffer beside the driver, so the new net still spanned the loads, and
# its route ran 346 um for a 118 um box (u_xbar.g2784/B, 660 ps).
#
# Here each such net with four loads or more is cut along the data flow:
# the loads are taken in order of distance from the driver, on each side of
# it, along the net's longer axis, and a buffer starts a new segment at the
# first load more than segment_um from the current segment's source. Each
# segment then carries its own loads only, and a detour on it costs a
# fraction of the slew of a detour on the whole net. The repair that follows
# meets what is left, such as the single-load nets, on which a stronger
# driver is enough.

set segment_um 50
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set units [$block getDbUnitsPerMicron]

set report_file $build/reports/eco_slew.rpt
report_check_types -max_slew -violators > $report_file
set stream [open $report_file]
set slew_nets {}
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slew_nets [$net getName] $net
  }
}
close $stream
puts "eco: [dict size $slew_nets] nets over the slew limit on the extracted wires"

set repeaters 0
set cut_nets 0
dict for {name net} $slew_nets {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    continue
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set source_at [lindex [$driver getAvgXY] $axis]
  # Loads on each side of the driver, nearest first
  set sides {}
  foreach iterm $loads {
    set at [lindex [$iterm getAvgXY] $axis]
    dict lappend sides [expr {$at < $source_at ? "low" : "high"}] [list [expr {abs($at - $source_at)}] $iterm]
  }
  set cut 0
  dict for {side entries} $sides {
    set segment_net $net
    set segment_from 0
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry distance iterm
      if {$distance - $segment_from > $segment_um * $units} {
        lassign [$iterm getAvgXY] found x y
        set repeater [odb::dbInst_create $block $repeater_master eco_repeater_$repeaters]
        set next_net [odb::dbNet_create $block eco_repeater_${repeaters}_net]
        [$repeater findITerm A] connect $segment_net
        [$repeater findITerm Y] connect $next_net
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set segment_net $next_net
        set segment_from $distance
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
puts "eco: $repeaters repeaters on $cut_nets nets, a segment at most $segment_um um"
