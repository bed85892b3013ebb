# Timing summary of a stage at both corners

# Print setup and hold slack, and the electrical misses, in ps
# Fanout is not counted, because sta::max_fanout_violation_count crashes
# OpenSTA (CheckFanouts::check) once the nets have routed parasitics.
proc report_corners {stage} {
  foreach corner {slow fast} {
    set line "$stage: $corner"
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]
      append line [format ", %s WNS %.1f ps TNS %.1f ps" $check $worst $total]
    }
    puts $line
  }
  puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
}

# Return the number of markers in a router's report
proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $markers
}
