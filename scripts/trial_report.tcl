# Placed setup timing of a flow variant at SS with ideal clocks, by clock, by
# unit pair and on the loops that the plan names
source [file join [file dirname [info script]] checks_common.tcl]

run_check trial_report {
  set label [required_env CHECK_LABEL]
  set out [required_env CHECK_OUT]
  set sdc [required_env CHECK_SDC]
  if { ![file isfile $sdc] } {
    error "no SDC $sdc"
  }

  read_corner_liberty slow
  set block [read_database [required_env CHECK_DB]]
  read_sdc $sdc
  source [flow_setting SET_RC_TCL]
  estimate_parasitics -placement

  set fclk_period [get_property [get_clocks fclk] period]
  set deep_limit [expr { -0.05 * $fclk_period }]

  # Endpoints below the watch level are grouped as well, since the trees,
  # OCV on the clock paths and extraction take slack after placement.
  set watch [expr { [info exists ::env(CHECK_WATCH_PS)] ? $::env(CHECK_WATCH_PS) : 0.0 }]

  # unit of an instance: the block below u_engine or u_adapter, else the top's
  proc unit_of { name } {
    set parts [split $name /]
    if { [llength $parts] == 1 } {
      return niu
    }
    if { [lindex $parts 0] in {u_engine u_adapter} && [llength $parts] > 2 } {
      return [join [lrange $parts 0 1] /]
    }
    return [lindex $parts 0]
  }

  # a command that finds the pin or port again
  proc pin_object { pin } {
    if { [get_property $pin is_port] } {
      return [list get_ports [get_full_name $pin]]
    }
    return [list get_pins [get_full_name $pin]]
  }

  proc pin_unit { pin } {
    if { [get_property $pin is_port] } {
      return port
    }
    return [unit_of [get_full_name [get_cells -of_objects $pin]]]
  }

  # levels, cell delay and wire delay of one path; the launch register's
  # clock-to-output counts as cell delay but not as a level
  proc path_split { path_end } {
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] pin]
    set launch ""
    if { ![get_property $first is_port] } {
      set launch [get_full_name [get_cells -of_objects $first]]
    }
    set levels 0
    set cell 0.0
    set wire 0.0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set step [expr { $arrival - $previous }]
      set previous $arrival
      if { ![get_property $pin is_port] && [get_property $pin direction] == "output" } {
        set cell [expr { $cell + $step }]
        if { [get_full_name [get_cells -of_objects $pin]] != $launch } {
          incr levels
        }
      } else {
        set wire [expr { $wire + $step }]
      }
    }
    return [list $levels $cell $wire]
  }

  proc path_row { path_end } {
    lassign [path_split $path_end] levels cell wire
    return [format "%8.1f %3d %7.1f %7.1f %s -> %s" [get_property $path_end slack] $levels $cell $wire \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }

  # worst slack of every endpoint
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e9]
  if { [llength $paths] == 0 } {
    error "no setup paths"
  }
  set clocks {}
  foreach path_end $paths {
    set clock [get_property $path_end endpoint_clock]
    if { $clock == "NULL" || $clock == "" } {
      set clock_name unclocked
    } else {
      set clock_name [get_full_name $clock]
    }
    set slack [get_property $path_end slack]
    if { ![dict exists $clocks $clock_name] } {
      dict set clocks $clock_name [dict create endpoints 0 wns 1e9 tns 0.0 failing 0 deep 0]
    }
    dict with clocks $clock_name {
      incr endpoints
      if { $slack < $wns } {
        set wns $slack
      }
      if { $slack < 0 } {
        set tns [expr { $tns + $slack }]
        incr failing
      }
      if { $slack < $deep_limit } {
        incr deep
      }
    }
    if { $clock_name == "fclk" && $slack < $watch } {
      lappend watched_fclk $path_end
    }
  }

  set stream [open ${out}_clocks.txt w]
  puts $stream "# $label: setup by capture clock, SS, placed, estimated wires, ideal clocks (scripts/trial_report.tcl)"
  puts $stream [format "# fclk period %.1f ps, deep misses below %.1f ps" $fclk_period $deep_limit]
  puts $stream "# clock endpoints wns_ps tns_ps below_0 below_5pct"
  foreach clock_name [lsort [dict keys $clocks]] {
    dict with clocks $clock_name {
      puts $stream [format "%-9s %6d %8.1f %10.1f %6d %6d" $clock_name $endpoints $wns $tns $failing $deep]
      figure ${clock_name}_wns_ps [format %.1f $wns]
      figure ${clock_name}_tns_ps [format %.1f $tns]
      figure ${clock_name}_failing $failing
    }
  }
  close $stream

  # fclk endpoints below the watch level by the unit that launches and the
  # unit that captures
  set groups {}
  if { [info exists watched_fclk] } {
    foreach path_end $watched_fclk {
      set key [list [pin_unit [get_property $path_end startpoint]] [pin_unit [get_property $path_end endpoint]]]
      set slack [get_property $path_end slack]
      if { ![dict exists $groups $key] } {
        dict set groups $key [dict create endpoints 0 failing 0 wns 1e9 tns 0.0 worst {}]
      }
      dict with groups $key {
        incr endpoints
        if { $slack < 0 } {
          incr failing
          set tns [expr { $tns + $slack }]
        }
        if { $slack < $wns } {
          set wns $slack
          set worst $path_end
        }
      }
    }
  }
  set order {}
  dict for {key group} $groups {
    lappend order [list [dict get $group wns] $key]
  }
  set stream [open ${out}_groups.txt w]
  puts $stream "# $label: fclk endpoints below [format %.1f $watch] ps by launching and capturing unit, worst first (scripts/trial_report.tcl)"
  puts $stream "# launch capture endpoints below_0 wns_ps tns_ps | worst path: slack_ps levels cell_ps wire_ps start -> end"
  set rank 0
  set failing_groups 0
  foreach entry [lsort -real -index 0 $order] {
    set key [lindex $entry 1]
    set group [dict get $groups $key]
    if { [dict get $group failing] > 0 } {
      incr failing_groups
    }
    set row [format "%-26s %-26s %5d %5d %8.1f %10.1f" {*}$key [dict get $group endpoints] \
      [dict get $group failing] [dict get $group wns] [dict get $group tns]]
    incr rank
    if { $rank <= 20 } {
      append row " | [path_row [dict get $group worst]]"
    }
    puts $stream $row
  }
  close $stream
  figure fclk_failing_groups $failing_groups
  figure fclk_watched_groups [dict size $groups]

  # The worst path of each of the first ten groups in full. Each report
  # frees the path ends found before it, so the pins are named first.
  set ends {}
  foreach entry [lrange [lsort -real -index 0 $order] 0 9] {
    set worst [dict get $groups [lindex $entry 1] worst]
    lappend ends [list [pin_object [get_property $worst startpoint]] [pin_object [get_property $worst endpoint]]]
  }
  set redirect >
  foreach pair $ends {
    lassign $pair start end
    report_checks -path_delay max -from [{*}$start] -to [{*}$end] -fields {slew capacitance fanout} -digits 1 \
      $redirect ${out}_group_paths.txt
    set redirect >>
  }

  # the two loops and the descriptor read pointer's fanout
  proc registers_named { pattern } {
    set cells {}
    foreach cell [all_registers -cells] {
      if { [regexp $pattern [get_full_name $cell]] } {
        lappend cells $cell
      }
    }
    if { $cells == {} } {
      error "no registers match $pattern"
    }
    return $cells
  }
  set retire [registers_named {^u_engine/u_retire/}]
  set decision_from [registers_named {^u_engine/u_retire/(head|done)\[}]
  set decision_to [registers_named {^u_engine/u_retire/(head|commit_[a-z_]+)\[}]
  set below [registers_named {^u_engine/u_credits/below}]
  set credits [registers_named {^u_engine/u_credits/}]
  set take [registers_named {^u_engine/u_packetizer/take}]
  set desc_read [registers_named {^u_engine/u_inject_buffer/desc_read_pointer}]
  set stream [open ${out}_loops.txt w]
  puts $stream "# $label: loops and the descriptor read pointer (scripts/trial_report.tcl)"
  puts $stream "# path: slack_ps levels cell_ps wire_ps start -> end"
  foreach {name from to} [list \
    "retire decision (done and head to head and commit pointer)" $decision_from $decision_to \
    "retire, any (u_retire to u_retire)" $retire $retire \
    "credit check (below to any register)" $below {} \
    "credit count (take to u_credits)" $take $credits \
    "desc_read_pointer fanout" $desc_read {}] {
    if { $to == {} } {
      set found [find_timing_paths -path_delay max -from $from -group_path_count 1]
    } else {
      set found [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    }
    if { [llength $found] == 0 } {
      error "no path for $name"
    }
    set worst [lindex [lsort -real -command {apply {{a b} {
      expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 } }}} $found] 0]
    puts $stream "$name: [path_row $worst]"
  }
  close $stream

  # size after the placement's repair
  set counts [dict create SL 0 L 0 R 0]
  set area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    if { $class in {standard macro tap} } {
      set placed_area [expr { $placed_area + [master_area $master] }]
    }
    if { $class != "standard" } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
      error "[$inst getName] is a [$master getName], which has no ASAP7 threshold suffix"
    }
    dict incr counts $flavour
    set area [expr { $area + [master_area $master] }]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set stream [open ${out}_size.txt w]
  puts $stream "# $label: standard cells after the placement's repair, taps and fill left out (scripts/trial_report.tcl)"
  puts $stream [format "standard_cells %d" $cells]
  puts $stream [format "standard_cell_area_um2 %.1f" $area]
  puts $stream [format "utilization_pct %.2f" [expr { 100.0 * $placed_area / $core_area }]]
  puts $stream [format "slvt_pct %.2f" [expr { 100.0 * [dict get $counts SL] / $cells }]]
  close $stream
  figure standard_cells $cells
}
