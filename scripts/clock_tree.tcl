# Insertion delay and skew of the NIU's clock trees in one mode and corner
source [file join [file dirname [info script]] checks_common.tcl]

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

run_check clock_tree {
  set mode [required_env CHECK_MODE]
  set corner [required_env CHECK_CORNER]
  set sdc [required_env CHECK_SDC]
  if { ![file isfile $sdc] } {
    error "no SDC $sdc"
  }
  set prefix ${mode}_${corner}

  # libraries
  read_corner_liberty $corner

  set block [read_database [required_env CHECK_DB]]
  set trees [find_clock_trees $block]

  # constraints and parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in
  # shift, and would leave its registers unclocked. Such SE pins are set to 0
  # here, which keeps the gate's delay and only restores the arc.
  set held_gates {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if { [sta::pin_sim_logic_value $enable] == "1" } {
      lappend held_gates $enable
    }
  }
  if { $held_gates != {} } {
    set_case_analysis 0 $held_gates
    note "[llength $held_gates] clock gates have SE held at 1 in $mode mode and are timed with SE at 0"
  }

  set spef ""
  if { [info exists ::env(CHECK_SPEF)] } {
    set spef $::env(CHECK_SPEF)
  }
  if { $spef != "" } {
    read_extraction $spef
  } else {
    source [file join [flow_setting PLATFORM_DIR] setRC.tcl]
    estimate_parasitics -placement
    note "no SPEF given, so wires are estimated from placement with the platform's setRC.tcl"
  }

  # register latencies
  # Each register counts at the clock edge that triggers it (DLLx1 lockups at
  # the falling one). A falling arrival includes the edge's own time in the
  # waveform, which is taken off.
  set fall_time [dict create]
  foreach clock [all_clocks] {
    dict set fall_time [get_name $clock] [sta::format_time [lindex [sta::Clock_waveform $clock] 1] 6]
  }
  set macros [dict create]
  set macro_masters [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $macro_masters] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
      dict set macros [get_full_name $cell] $cell
    }
  }
  set latencies [dict create]
  set latency_of [dict create]
  foreach {edge clock_pins} [list rise [all_registers -clock_pins -rise_clock [all_clocks]] \
                                 fall [all_registers -clock_pins -fall_clock [all_clocks]]] {
    foreach pin $clock_pins {
      if { [dict exists $macros [get_full_name [get_cells -of_objects $pin]]] } {
        continue
      }
      set clocks [get_property $pin clocks]
      if { [llength $clocks] != 1 } {
        error "[get_full_name $pin] has [llength $clocks] clocks in $mode mode"
      }
      set latency [get_property $pin arrival_max_$edge]
      if { ![string is double -strict $latency] || abs($latency) > 1e6 } {
        error "no $edge clock edge reaches [get_full_name $pin] in $mode mode"
      }
      if { $edge == "fall" } {
        set latency [expr { $latency - [dict get $fall_time [get_name [lindex $clocks 0]]] }]
      }
      set tree [clock_tree_of [sta::sta_to_db_pin $pin]]
      dict lappend latencies $tree $latency
      dict set latency_of [get_full_name [get_cells -of_objects $pin]] $latency
    }
  }
  set registers 0
  foreach cell [all_registers] {
    if { ![dict exists $macros [get_full_name $cell]] } {
      incr registers
    }
  }
  figure ${prefix}_registers $registers
  if { [dict size $latency_of] != $registers } {
    error "[expr { $registers - [dict size $latency_of] }] registers are not clocked in $mode mode"
  }

  # macro clock pin latencies
  set macro_inputs {}
  set macro_clock_pins {}
  foreach cell [dict values $macros] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        lappend macro_clock_pins $pin
      } else {
        lappend macro_inputs $pin
      }
    }
  }
  if { $macro_clock_pins == {} } {
    error "no macro clock pins in $mode mode"
  }
  set macro_latencies [dict create]
  foreach pin $macro_clock_pins {
    set latency [get_property $pin arrival_max_rise]
    if { ![string is double -strict $latency] || abs($latency) > 1e6 } {
      error "no rise clock edge reaches [get_full_name $pin] in $mode mode"
    }
    dict lappend macro_latencies [clock_tree_of [sta::sta_to_db_pin $pin]] $latency
  }

  # insertion and skew by tree
  # Skew is given over the registers and again with the macro clock pins,
  # which are sinks of the same tree and share its limit.
  set skew_limit 80.0
  set means [dict create]
  foreach tree [lsort $trees] {
    if { ![dict exists $latencies $tree] } {
      error "no register on the $tree tree"
    }
    set values [dict get $latencies $tree]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr { $high - $low }]
    dict set means $tree [mean $values]
    figure ${prefix}_${tree}_registers [llength $values]
    figure ${prefix}_${tree}_insertion_min_ps [format %.1f $low]
    figure ${prefix}_${tree}_insertion_max_ps [format %.1f $high]
    figure ${prefix}_${tree}_insertion_mean_ps [format %.1f [mean $values]]
    figure ${prefix}_${tree}_skew_ps [format %.1f $skew]
    if { $skew > $skew_limit } {
      miss [format "%s skew over its registers %.1f ps, above %.0f ps" $tree $skew $skew_limit]
    }
    set sinks $values
    if { [dict exists $macro_latencies $tree] } {
      lappend sinks {*}[dict get $macro_latencies $tree]
    }
    set sink_skew [expr { [tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks] }]
    figure ${prefix}_${tree}_macro_pins [expr { [llength $sinks] - [llength $values] }]
    figure ${prefix}_${tree}_skew_with_macros_ps [format %.1f $sink_skew]
    if { $sink_skew > $skew_limit } {
      miss [format "%s skew over its registers and macro clock pins %.1f ps, above %.0f ps" \
        $tree $sink_skew $skew_limit]
    }
    if { $mode == "func" && $tree in {fclk aclk} && $high > 350.0 } {
      miss [format "%s insertion up to %.1f ps, over 350 ps" $tree $high]
    }
  }

  # shift-mode balance
  if { $mode == "shift" } {
    set spread [expr { [tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]] }]
    figure ${prefix}_tree_mean_spread_ps [format %.1f $spread]
    if { $corner == "slow" && $spread > 100.0 } {
      miss [format "the trees' mean insertion from the test clock spreads over %.1f ps, more than 100 ps" $spread]
    }
  }

  # macro clock pins
  # The registers behind a clock pin start the hold paths into the inputs that
  # the pin clocks. Lead is the latest of them minus the pin.
  set drivers [dict create]
  foreach path_end [find_timing_paths -to $macro_inputs -path_delay min -endpoint_path_count 1 \
                      -group_path_count [llength $macro_inputs] -unique_paths_to_endpoint] {
    set register [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if { [dict exists $latency_of $register] } {
      dict lappend drivers [get_full_name $clock_pin] [dict get $latency_of $register]
    }
  }
  set worst_lead ""
  set leading {}
  foreach pin $macro_clock_pins {
    set name [get_full_name $pin]
    set latency [get_property $pin arrival_max_rise]
    if { ![dict exists $drivers $name] } {
      note "$name clocks no register-driven input in $mode mode"
      continue
    }
    set lead [expr { [tcl::mathfunc::max {*}[dict get $drivers $name]] - $latency }]
    if { $worst_lead == "" || $lead > $worst_lead } {
      set worst_lead $lead
    }
    puts [format "MACRO %-70s %-5s latency %7.1f ps  lead %6.1f ps over %d registers" $name \
      [clock_tree_of [sta::sta_to_db_pin $pin]] $latency $lead [llength [dict get $drivers $name]]]
    if { $lead > 25.0 } {
      lappend leading $name
    }
  }
  if { $worst_lead == "" } {
    error "no macro clock pin has a register-driven input in $mode mode"
  }
  figure ${prefix}_macro_lead_max_ps [format %.1f $worst_lead]
  if { $leading != {} } {
    miss [format "%d macro clock pins lead their registers by more than 25 ps, up to %.1f ps" \
      [llength $leading] $worst_lead]
  }
}
