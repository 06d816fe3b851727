# Slack summary shared by the ECO's sessions
proc niu_eco_slack { when } {
  set lines {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend lines [format "NIU eco %s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
      $when $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  lappend lines [format "NIU eco %s: %d slew and %d capacitance violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach line $lines {
    puts $line
  }
  return $lines
}
