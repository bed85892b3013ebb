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
# its eighth of the north edge, deep enough for its cells at 70% density.
# The link's cells are moved into their region in the order of their height
# as placed, and detailed placement later legalizes them there and moves
# other cells out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set slot [expr {[[$block getDieArea] dx] / 8}]
set fence_density 0.7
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
  set count [llength $members]
  set index 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max([lindex [$inst getLocation] 0], $left), $right - $width)}]
    set y [expr {$bottom + $row_height * int($rows * $index / $count)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  lappend fences [list $link $left $bottom $right $top $members]
  puts [format "global place: egress link %d, %d cells in %d rows from %.2f to %.2f um" \
    $link $count $rows [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}

# Place the rest again around the fenced links
# The crossbar was placed for the links' first places, so it is placed
# again with the link cells held in their regions. The regions are made
# only after that, because the placer diverges with them (GPL-0305).
global_placement -density $::env(PLACE_DENSITY) -skip_io
foreach fence $fences {
  lassign $fence link left bottom right top members
  set region [odb::dbRegion_create $block egress_$link]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region egress_$link]
  foreach inst $members {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}

# Report the wire length and timing as placed
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/5_global_place.odb
