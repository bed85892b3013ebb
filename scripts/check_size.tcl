# Placed instance count against the planned size

# Read the database
set database $::env(CHECK_DB)
set planned 48000
set tolerance 0.10
puts "check_size: reading $database"
read_db $database
set block [ord::get_db_block]

# Count placed standard cells by class
set counted 0
set physical 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
            || [string match -nocase "*DECAP*" [$master getName]]
            || [string match -nocase "FILLER*" [$master getName]]
            || [string match -nocase "TAPCELL*" [$master getName]]} {
    incr physical
  } elseif {![$inst isPlaced]} {
    incr unplaced
  } else {
    incr counted
  }
}

# Judge against the planned size
# The specification's estimate is about 48,000 instances; this check reads
# "about" as within 10%.
set low [expr {int($planned * (1.0 - $tolerance))}]
set high [expr {int($planned * (1.0 + $tolerance))}]
puts "check_size: placed standard cells $counted, unplaced $unplaced, taps, end caps, fill and decap $physical, macros $macros"
puts [format "check_size: planned %d, window %d to %d, deviation %+.1f%%" $planned $low $high [expr {100.0 * ($counted - $planned) / $planned}]]
if {$unplaced == 0 && $counted >= $low && $counted <= $high} {
  puts "check_size: PASS"
} else {
  puts "check_size: FAIL"
  exit 1
}
