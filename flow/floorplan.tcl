# Floorplan of mfe

set netlist $::env(FLOW_BUILD)/1_synth.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the macros by master
set banks {}
set queues {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend banks [list [$inst getName] $inst] }
    fakeram7_64x21 { lappend queues [list [$inst getName] $inst] }
  }
}
set banks [lmap item [lsort -dictionary -index 0 $banks] {lindex $item 1}]
set queues [lmap item [lsort -dictionary -index 0 $queues] {lindex $item 1}]
set bank_count [llength $banks]
puts "floorplan: [llength $banks] banks, [llength $queues] queues"
if {$bank_count != 4} {
  error "floorplan: the macro row is written for two mirrored pairs of banks, not $bank_count banks"
}
if {[llength $queues] != 8} {
  error "floorplan: expected 8 queue macros, found [llength $queues]"
}

# Group the synthesized area by the unit each cell belongs to
# A cell belongs to a unit when its name starts with the unit's instance path,
# in which the database escapes the brackets.
set groups {
  mfe_bank channel
  mfe_alloc centre mfe_mask_table centre mfe_ptr_queue centre mfe_credit centre
  mfe_egress north mfe_xbar north
  mfe_ingress south mfe_line_alloc south
  mfe_ring west mfe_events west
}
set prefixes {}
set stream [open $build/synth/instances.txt]
foreach {path type} [read $stream] {
  if {[dict exists $groups $type]} {
    lappend prefixes [list [string map {[ \\[ ] \\]} $path]. [dict get $groups $type]]
  }
}
close $stream
set area [dict create channel 0 centre 0 north 0 south 0 west 0 other 0]
set flop_area 0
set std_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set std_area [expr {$std_area + $cell_area}]
  if {[string match DFFHQN* [$master getName]]} {
    set flop_area [expr {$flop_area + $cell_area}]
  }
  set group other
  foreach prefix $prefixes {
    if {[string first [lindex $prefix 0] [$inst getName]] == 0} {
      set group [lindex $prefix 1]
      break
    }
  }
  dict set area $group [expr {[dict get $area $group] + $cell_area}]
}
puts [format "floorplan: standard cells %.0f um2 (flops %.0f), macros %.0f um2" $std_area $flop_area $macro_area]
dict for {group value} $area {
  puts [format "floorplan:   %-8s %7.0f um2" $group $value]
}

# Take the core frozen at RTL freeze
# It was sized once at the starting utilization and aspect, macros counted,
# so that a later netlist cannot move the outline.
set site_width 0.054
set row_height 0.270
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)

# Leave a margin for the pins outside the core
# Pins are 0.5 um deep at most, so 2.16 um (8 rows) keeps the power straps,
# which end at the core, clear of them.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER)
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Size the bank channels
# A channel holds the write-stage and read-data flops of the two banks that
# face it, grown to their scan size, one hold buffer for each macro input and
# the unit's control logic. It is filled to the global placement's target
# density, and a pin keep-out strip lies on each side.
set keepout 1.0
set scan_growth [expr {1.35 / 1.08}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set macro_inputs 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr macro_inputs
  }
}
set hold_buffer_area [expr {0.27 * 0.27}]
set density $::env(PLACE_DENSITY)
set channel_cells [expr {[dict get $area channel] / $bank_count * 2 * $scan_growth + 2 * $macro_inputs * $hold_buffer_area}]
set channel_width [expr {$site_width * ceil(($channel_cells / ($density * $bank_height) + 2 * $keepout) / $site_width)}]
puts [format "floorplan: %d inputs a bank, channel %.2f um" $macro_inputs $channel_width]

# Give the centre the rest of the width
# The banks stand flush with the west and east edges of the core, so that the
# centre between the pairs, which holds the allocation loop, gets all the
# width that the banks and channels leave. The queue macros stand in two
# columns of four with their pins facing the allocator, mask table and
# credit counters between them. What of that logic does not fit between the
# columns spreads into the bands above and below.
set queue_master [[lindex $queues 0] getMaster]
set queue_width [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]
set centre_width [expr {$core_width - $bank_count * $bank_width - $bank_count / 2 * $channel_width}]
set centre_gap [expr {$site_width * floor(($centre_width - 2 * $queue_width) / $site_width)}]
set centre_fill [expr {[dict get $area centre] * $scan_growth / ($density * ($centre_gap - 2 * $keepout) * $bank_height)}]
puts [format "floorplan: centre %.2f um, gap between queue columns %.2f um, %.0f%% of the centre's logic fits in it" \
  $centre_width $centre_gap [expr {100 * min(1.0, 1.0 / $centre_fill)}]]
if {$centre_gap < 2 * $keepout + 5} {
  error [format "floorplan: the banks and channels leave only %.1f um for the centre" $centre_width]
}

# Split the rest of the height in proportion to the north and south bands
# The ring node and the event counters join the south band at its west end,
# next to their pins, because the macro row fills the width of the core.
set spare_height [expr {$core_height - $bank_height}]
set south_cells [expr {[dict get $area south] + [dict get $area west]}]
set south_share [expr {$south_cells / ($south_cells + [dict get $area north])}]
set south_height [expr {$row_height * round($spare_height * $south_share / $row_height)}]
set row_y [expr {$margin + $south_height}]
puts [format "floorplan: south band %.2f um, north band %.2f um" $south_height [expr {$spare_height - $south_height}]]

# Place the banks in mirrored pairs, pin edges facing their channel
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-16s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}
set x $margin
for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
  place_fixed [lindex $banks [expr {2 * $pair}]] $x $row_y MY
  set x [expr {$x + $bank_width + $channel_width}]
  place_fixed [lindex $banks [expr {2 * $pair + 1}]] $x $row_y R0
  set x [expr {$x + $bank_width}]

  # Place the queues between the pairs
  # The pitch is a whole number of M4 tracks, because place_macro puts the
  # pins on track and would otherwise push a macro into its neighbour.
  if {$pair == 0} {
    set queue_pitch [expr {0.048 * ceil($queue_height / 0.048)}]
    set queue_y [expr {$row_y + ($bank_height - 4 * $queue_pitch) / 2}]
    for {set index 0} {$index < 4} {incr index} {
      set y [expr {$queue_y + (3 - $index) * $queue_pitch}]
      place_fixed [lindex $queues $index] $x $y MY
      place_fixed [lindex $queues [expr {$index + 4}]] [expr {$x + $centre_width - $queue_width}] $y R0
    }
    set x [expr {$x + $centre_width}]
  }
}

# Keep cells out of a strip in front of each pin edge
# R0 has its pins on the west edge and MY on the east edge.
set strip [expr {round($keepout * $dbu)}]
foreach inst [concat $banks $queues] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  } else {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  }
}

# Place the pins
# Egress link d takes the d-th eighth of the north edge, link 0 at the west
# end. Ingress spans the south edge, and the ring, clocks, resets and test
# ports stand on the west edge.
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}
set slot [expr {$die_width / 8}]
for {set link 0} {$link < 8} {incr link} {
  set names [list eg_valid\[$link\] eg_last\[$link\] eg_credit\[$link\]]
  for {set bit [expr {12 * $link}]} {$bit < 12 * ($link + 1)} {incr bit} {
    lappend names eg_tag\[$bit\]
  }
  for {set bit [expr {256 * $link}]} {$bit < 256 * ($link + 1)} {incr bit} {
    lappend names eg_data\[$bit\]
  }
  set_io_pin_constraint -pin_names $names \
    -region top:[format %.3f [expr {$link * $slot}]]-[format %.3f [expr {($link + 1) * $slot}]]
}
set_io_pin_constraint -pin_names [port_names {in_*}] -region bottom:*
set_io_pin_constraint -pin_names [concat [port_names {ring_*}] [port_names {clk rst_n scan_* test_mode}]] -region left:*
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance [expr {2 * $margin}]

# Insert the well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Report the utilization and write the database
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: utilization %.1f%% of the core, taps counted" [expr {100 * $placed_area / ($core_width * $core_height)}]]
write_db $build/2_floorplan.odb
