# Rotated macro case for the floorplan check

# Turn the first bank by 90 degrees, which the floorplan never does
read_db $::env(IN_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    puts "rotate_macro: turning [$inst getName] to R90"
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
write_db $::env(OUT_DB)
