# Missing M8 strap case for the floorplan check

# Remove every M8 strap of both supply nets, with the vias that land on them
read_db $::env(IN_DB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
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
  puts "remove_m8_straps: removed $removed M8 shapes of [$net getName]"
}
write_db $::env(OUT_DB)
