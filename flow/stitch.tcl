# Scan stitching of mfe

set database $::env(FLOW_BUILD)/5_global_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set core_chains 15
set ring_chain 15

# Collect the nets of a clock, through its clock gates
proc clock_nets {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# Sort the scan flops by clock domain
proc scan_flops {port} {
  set flops {}
  foreach net [clock_nets $port] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}
set core_flops [scan_flops clk]
set ring_flops [scan_flops ring_clk]
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr unclocked
  }
}
set unclocked [expr {$unclocked - [llength $core_flops] - [llength $ring_flops]}]
puts "stitch: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk, $unclocked on neither"
if {$unclocked != 0} {
  error "stitch: $unclocked scan flops are on neither clock"
}

# Order a chain as a loop from the west edge and back
# The lower half of the band runs east and the upper half returns west, so
# that both ends of the chain lie near the scan pins.
proc loop_order {flops} {
  set placed [lmap inst $flops {list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst}]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set outward [lsort -integer -index 0 [lrange $placed 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $placed $half end]]
  return [lmap item [concat $outward $back] {lindex $item 2}]
}

# Connect a chain from its scan input to its scan output
# SDFH has only QN, so every stage inverts the shifted data.
proc stitch {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Take the scan output from its tie cell
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
}

# Cut the core flops into balanced bands from south to north
# Chains take the bands in the order of their scan input pins, so that each
# chain starts beside its own pin.
set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  lassign [$pin getFirstPinLocation] found x y
  lappend pins [list $chain $y]
}
set order [lmap item [lsort -integer -index 1 $pins] {lindex $item 0}]
set sorted [lmap item [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 1]}]] {lindex $item 0}]
set count [llength $sorted]
set chains [open $build/scan_chains.txt w]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $count / $core_chains}]
  set last [expr {($band + 1) * $count / $core_chains - 1}]
  set chain [lindex $order $band]
  set flops [loop_order [lrange $sorted $first $last]]
  stitch $chain $flops
  puts $chains "$chain clk [llength $flops] [lmap inst $flops {$inst getName}]"
  puts "stitch: chain $chain on clk, [llength $flops] flops"
}

# Stitch the ring chain
set flops [loop_order $ring_flops]
stitch $ring_chain $flops
puts $chains "$ring_chain ring_clk [llength $flops] [lmap inst $flops {$inst getName}]"
puts "stitch: chain $ring_chain on ring_clk, [llength $flops] flops"
close $chains

# Spread the tie cells to their loads
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Legalize, so that the checks on this database see real cell sites
detailed_placement
check_placement

write_db $build/6_stitch.odb
