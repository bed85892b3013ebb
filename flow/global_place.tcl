# Global placement of mfe

set database $::env(FLOW_BUILD)/4_scan.odb
source flow/load.tcl

# Place without timing or routability iterations
# The crossbar and the north band are spread by the target density alone,
# which keeps the stage short enough for every landing.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Fence each egress link's cells under its pins
# Left free, the placer pulled the link flops toward the banks that feed
# them, and each link's 268 flops spread over 150 um of the die, so that
# the tree behind each link's clock gate spanned the die and its leaves
# arrived up to 80 ps apart. Each link now gets an exclusive region along
# its eighth of the north edge, deep enough for its cells at 55% density.
# The link's cells are moved into their region in the order of their height
# as placed, and detailed placement later legalizes them there and moves
# other cells out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set slot [expr {[[$block getDieArea] dx] / 8}]
# At 70% the regions and the crossbar strip packed under them held over
# half of the first detailed-route markers, mostly M2 to M4 pin access.
set fence_density 0.55
set fences {}
for {set link 0} {$link < 8} {incr link} {
  set prefix "g_egress\\\[$link\\\].u_egress."
  set members {}
  set member_area 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend members [list [lindex [$inst getLocation] 1] $inst]
      set master [$inst getMaster]
      set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set left [expr {max([$core xMin], $link * $slot)}]
  set right [expr {min([$core xMax], ($link + 1) * $slot)}]
  set left [expr {$site_width * int(ceil(double($left) / $site_width))}]
  set right [expr {$site_width * int(floor(double($right) / $site_width))}]
  set rows [expr {int(ceil($member_area / ($fence_density * ($right - $left) * $row_height)))}]
  set top [$core yMax]
  set bottom [expr {$top - $rows * $row_height}]
  set members [lmap item [lsort -integer -index 0 $members] {lindex $item 1}]

  # Final places: spread evenly over the region's rows, in the order of
  # their height as placed, each at its placed x as far as the region allows
  set count [llength $members]
  set index 0
  set spread {}
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max([lindex [$inst getLocation] 0], $left), $right - $width)}]
    set y [expr {$bottom + $row_height * int($rows * $index / $count)}]
    lappend spread [list $inst $x $y]
    incr index
  }

  # Places for the second global placement: packed without overlap into the
  # region's top rows, in the same order
  set packed {}
  set line {}
  set line_width 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$line_width + $width > $right - $left} {
      lappend packed $line
      set line {}
      set line_width 0
    }
    lappend line $inst
    incr line_width $width
  }
  lappend packed $line
  set packed_rows [llength $packed]
  set row 0
  foreach line $packed {
    set y [expr {$top - ($packed_rows - $row) * $row_height}]
    set x $left
    foreach inst [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $line] {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr row
  }
  lappend fences [list $link $left $bottom $right $top $spread $packed_rows]
  puts [format "global place: egress link %d, %d cells in %d rows from %.2f to %.2f um (%d rows packed)" \
    $link $count $rows [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] $packed_rows]
}

# Place the rest again around the fenced links
# The crossbar was placed for the links' first places, so it is placed
# again with the link cells held in their regions. The regions are made
# only after that, because the placer diverges with them (GPL-0305).
# The placer counts held cells only at their own area and fills the room
# between them to its target density. With the link cells spread over the
# region at 70%, it put 887 crossbar cells there, which detailed placement
# then pushed out of the exclusive region into a strip packed at up to 76%
# right under it, where detailed routing stalled. So the link cells are held
# packed in the region's top rows meanwhile, a hard blockage covers the rows
# below them, and they are spread over the region afterwards. A blockage
# over held cells counts their area twice, and the placer then spread the
# whole die (three times the wire length).
set blockages {}
foreach fence $fences {
  lassign $fence link left bottom right top spread packed_rows
  set packed_bottom [expr {$top - $packed_rows * $row_height}]
  if {$packed_bottom > $bottom} {
    lappend blockages [odb::dbBlockage_create $block $left $bottom $right $packed_bottom]
  }
}
# The crossbar's last stages are placed a little looser than the rest of
# the die, for the wires that enter the regions from below.
global_placement -density 0.55 -skip_io
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# Count the other cells that the placer left inside the regions
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence link left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr intruders
    }
  }
}
puts "global place: $intruders other cells placed inside the regions"

# Spread the link cells over their regions and make the regions
foreach fence $fences {
  lassign $fence link left bottom right top spread
  set region [odb::dbRegion_create $block egress_$link]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region egress_$link]
  foreach item $spread {
    lassign $item inst x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $group addInst $inst
  }
}

# Report the wire length and timing as placed
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/5_global_place.odb
