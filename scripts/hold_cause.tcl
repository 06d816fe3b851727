# Hold buffers and delay cells of the NIU with the hold paths they serve, in one mode and corner
source [file join [file dirname [info script]] checks_common.tcl]

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e6 }]
}

# port, or the tree of the register, latch or macro that launches or captures
proc pin_tree { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  if { [sta::is_clock $pin] } {
    return [clock_tree_of [sta::sta_to_db_pin $pin]]
  }
  set trees {}
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if { [sta::is_clock $from] } {
      lappend trees [clock_tree_of [sta::sta_to_db_pin $from]]
    }
  }
  set trees [lsort -unique $trees]
  if { [llength $trees] != 1 } {
    error "[get_full_name $pin] starts a hold path from [llength $trees] clock trees"
  }
  return [lindex $trees 0]
}

proc endpoint_kind { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] } {
    return macro
  }
  if { [string match scan_lockup_* [$inst getName]] } {
    return lockup
  }
  if { [get_property $pin lib_pin_name] == "SI" } {
    return SI
  }
  return D
}

# Hold cells on a path, with their delays on it added up in total
proc hold_cells_on { path_end output_of total_name } {
  upvar $total_name total
  set total 0.0
  set names {}
  set previous ""
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    set pin [get_full_name [get_property $point pin]]
    if { [dict exists $output_of $pin] } {
      lappend names [dict get $output_of $pin]
      set total [expr { $total + $arrival - $previous }]
    }
    set previous $arrival
  }
  return $names
}

proc path_fields { path_end } {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if { [$end is_top_level_port] } {
    set end_tree port
  } else {
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if { $clock_pin == "" || $clock_pin == "NULL" } {
      error "hold path to [get_full_name $end] has no capturing clock pin"
    }
    set end_tree [pin_tree $clock_pin]
  }
  return [list [get_full_name $start] [pin_tree $start] [get_full_name $end] $end_tree [endpoint_kind $end]]
}

run_check hold_cause {
  set started [clock seconds]
  set mode [required_env CHECK_MODE]
  set corner [required_env CHECK_CORNER]
  set sdc [required_env CHECK_SDC]
  set table [required_env CHECK_TABLE]
  set database [required_env CHECK_DB]
  if { ![file isfile $sdc] } {
    error "no SDC $sdc"
  }
  file delete $table

  # libraries
  # One corner a session: with several loaded, the fast corner's min
  # arrivals took the slow corner's delays and hid its hold misses.
  read_corner_liberty $corner

  set block [read_database $database]
  find_clock_trees $block

  # standard-cell area and hold cells
  # repair_timing names its buffers hold<n> after the module they land in,
  # the ECO its shift-mode delay cells niu_eco_shift_hold_<n>.
  set standard_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [cell_class $master] != "standard" } {
      continue
    }
    set standard_area [expr { $standard_area + [master_area $master] }]
    if { [regexp {(^|/)(hold[0-9]+|niu_eco_shift_hold_[0-9_]+)$} [$inst getName] -> - name] } {
      if { ![is_repeater $inst] } {
        error "[$inst getName] is a [$master getName], not a buffer"
      }
      lappend cells $inst [expr { [string match niu_eco_* $name] ? "delay" : "buffer" }]
    }
  }
  if { $standard_area == 0.0 } {
    error "no standard cells in $database"
  }
  if { $cells == {} } {
    error "no hold cells (hold<n>, niu_eco_shift_hold_<n>) in $database"
  }

  # parasitics
  set spef ""
  if { [info exists ::env(CHECK_SPEF)] } {
    set spef $::env(CHECK_SPEF)
  }
  set wires ""
  if { $spef != "" } {
    set wires [read_extraction $spef]
  } else {
    source [file join [flow_setting PLATFORM_DIR] setRC.tcl]
    set wires placement
    foreach net [$block getNets] {
      if { [$net getGuides] != {} } {
        set wires "global route"
        break
      }
    }
    if { $wires == "global route" } {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    note "no SPEF given, so wires are estimated from the $wires with the platform's setRC.tcl"
    set wires "estimated from the $wires"
  }

  # constraints
  # Every clock gate's SE is held at 0: OpenSTA passes no rising edge through
  # an ICG whose SE is at 1 (scan_en in shift) and would leave its registers
  # untimed. The SDC comes after the wires, since its port budgets time the
  # trees (at_mean_arrival).
  set held [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  set_case_analysis 0 $held
  set ::clock_tree_built 1
  read_sdc $sdc
  if { $wires == "estimated from the placement" } {
    estimate_parasitics -placement
  }

  # scan pins in func
  # OpenSTA does not apply the SE condition that the Liberty puts on the SI
  # hold checks, so sign-off times every chain link in func mode too, on the
  # func clocks. They stay timed here, so that a cell which only func needs on
  # a chain link counts as needed.
  if { $mode == "func" } {
    set scan_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
    if { $scan_pins == {} } {
      error "no SI pins in $database"
    }
    note "[llength $scan_pins] SI pins timed for hold in func mode, as in sign-off"
  }

  # own delay and worst slack of each cell
  # A cell is needed when the worst hold path through it, less the cell's
  # own delay on that transition, would keep less than the margin that the
  # flow's hold repair gives.
  set hold_margin [flow_setting HOLD_SLACK_MARGIN]
  set records [dict create]
  set output_of [dict create]
  set output_pin [dict create]
  set limit 0.0
  foreach {inst kind} $cells {
    set cell [get_cells [$inst getName]]
    set name [get_full_name $cell]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if { [llength $input] != 1 || [llength $output] != 1 } {
      error "$name has [llength $input] inputs and [llength $output] outputs in the timing graph"
    }
    if { [sta::is_clock $output] } {
      error "$name drives a clock network in $mode mode"
    }
    set margin ""
    set slack ""
    set delay ""
    foreach edge {rise fall} {
      set edge_slack [get_property $output slack_min_$edge]
      set arrival_out [get_property $output arrival_min_$edge]
      set arrival_in [get_property $input arrival_min_$edge]
      if { ![finite $edge_slack] || ![finite $arrival_out] || ![finite $arrival_in] } {
        continue
      }
      set edge_delay [expr { $arrival_out - $arrival_in }]
      if { $margin == "" || $edge_slack - $edge_delay < $margin } {
        set margin [expr { $edge_slack - $edge_delay }]
        set slack $edge_slack
        set delay $edge_delay
      }
    }
    if { $margin != "" } {
      set margin [format %.2f $margin]
    }
    set needed [expr { $margin != "" && $margin < $hold_margin }]
    if { $margin != "" && $slack > $limit } {
      set limit $slack
    }
    dict set records $name [list $kind [[$inst getMaster] getName] [master_area [$inst getMaster]] \
      $delay $slack $margin $needed]
    dict set output_of [get_full_name $output] $name
    dict set output_pin $name $output
  }

  # worst hold path through each cell
  # The worst path of every endpoint up to the largest slack of a cell is
  # walked once. A cell whose worst path is no endpoint's worst gets a path
  # search of its own. The path margin is what that path would keep without
  # any of its hold cells.
  set fields_of [dict create]
  set path_slack [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr { $limit + 0.01 }] \
                      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path_end slack]
    set fields {}
    foreach name [hold_cells_on $path_end $output_of total_delay] {
      if { ![dict exists $path_slack $name] || $slack < [dict get $path_slack $name] } {
        if { $fields == {} } {
          set fields [concat [format %.2f [expr { $slack - $total_delay }]] [path_fields $path_end]]
        }
        dict set path_slack $name $slack
        dict set fields_of $name $fields
      }
    }
  }
  set searched 0
  dict for {name record} $records {
    lassign $record - - - - slack margin
    if { $margin == "" || ([dict exists $path_slack $name] && [dict get $path_slack $name] <= $slack + 0.01) } {
      continue
    }
    set path_end [find_timing_paths -path_delay min -through [dict get $output_pin $name]]
    if { $path_end == "" } {
      error "no hold path through [get_full_name [dict get $output_pin $name]], whose slack is $slack ps"
    }
    hold_cells_on $path_end $output_of total_delay
    dict set fields_of $name [concat [format %.2f [expr { [get_property $path_end slack] - $total_delay }]] \
      [path_fields $path_end]]
    incr searched
  }

  # table
  set stream [open $table.part w]
  puts $stream "# hold cells in $mode mode at the $corner corner, generated by scripts/hold_cause.tcl"
  puts $stream "mode $mode"
  puts $stream "corner $corner"
  puts $stream "database [file tail $database]"
  puts $stream "wires $wires"
  puts $stream "hold_margin $hold_margin"
  puts $stream [format "standard_area %.3f" $standard_area]
  puts $stream "searched $searched"
  puts $stream "# cell kind master area_um2 delay_ps slack_ps margin_ps needed path_margin_ps start start_tree end end_tree end_kind"
  set needed_count 0
  set needed_area 0.0
  dict for {name record} $records {
    lassign $record kind master area delay slack margin needed
    set fields {- - - - - -}
    if { [dict exists $fields_of $name] } {
      set fields [dict get $fields_of $name]
    }
    if { $margin == "" } {
      lassign {- - -} delay slack margin
    } else {
      lassign [list [format %.2f $delay] [format %.2f $slack]] delay slack
    }
    puts $stream [join [concat [list cell $name $kind $master [format %.6f $area] $delay $slack $margin $needed] $fields]]
    if { $needed } {
      incr needed_count
      set needed_area [expr { $needed_area + $area }]
    }
  }
  puts $stream "end"
  close $stream
  file rename -force $table.part $table

  set prefix ${mode}_${corner}
  figure ${prefix}_hold_cells [dict size $records]
  figure ${prefix}_needed_cells $needed_count
  figure ${prefix}_needed_area_um2 [format %.2f $needed_area]
  figure ${prefix}_searched_paths $searched
  figure ${prefix}_seconds [expr { [clock seconds] - $started }]
}
