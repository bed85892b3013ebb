# Scan replacement of mfe

set database $::env(FLOW_BUILD)/3_pdn.odb
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Keep the synchronizer stages out of the chains
set kept {}
set stream [open $build/synth/instances.txt]
foreach {path type} [read $stream] {
  if {$type in {mfe_sync mfe_reset_sync}} {
    lappend kept [string map {[ \\[ ] \\]} $path].
  }
}
close $stream
proc is_kept {name} {
  foreach prefix $::kept {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Swap each plain flop for the scan flop of its drive
# The database cannot swap masters with different pins, so each flop is
# rebuilt under its own name with its nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  if {[is_kept $name]} {
    incr skipped
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for SDFH, $skipped synchronizer flops kept"

write_db $build/4_scan.odb
