# Missing M8 strap case for the floorplan check

# Find the middle M8 strap of VDD
read_db $::env(IN_DB)
set block [ord::get_db_block]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
lassign [lindex $straps [expr {[llength $straps] / 2}]] low high

# Remove it with the vias that land on it
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box yMin] < $low || [$box yMax] > $high} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$box getTechLayer] getName]]
    }
    if {"M8" in $layers} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts [format "remove_m8_straps: removed %d M8 shapes of VDD between y = %.3f and %.3f um" $removed \
  [expr {$low / 1000.0}] [expr {$high / 1000.0}]]
write_db $::env(OUT_DB)
