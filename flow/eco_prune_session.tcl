# One mode and corner of the hold-cell pruning at global route (flow/eco_prune.py)
#
# The session times 5_1_grt_eco.odb on the global route's wires and answers
# the coordinator's requests, one a line, through two named pipes. A removal
# is modelled by setting the cell's min delay to zero, which keeps its wires
# and so errs towards less hold. The cells themselves go in flow/eco_prune.tcl.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# constraints of the mode
# In shift every clock gate's SE is held at 0, since OpenSTA passes no rising
# edge through an ICG with SE at 1. In func the SI pins stay timed, as
# sign-off times them.
set mode $::env(NIU_PRUNE_MODE)
set corner $::env(CORNERS)
if { $mode == "shift" } {
  set held [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  set_case_analysis 0 $held
  set sdc $::env(NIU_SDC_SHIFT)
} elseif { $mode == "func" } {
  set sdc $::env(NIU_SDC_FUNC)
} else {
  error "NIU_PRUNE_MODE is func or shift, not $mode"
}
set ::clock_tree_built 1
read_sdc $sdc

# margin of an endpoint
# Func keeps the ECO's hold margin everywhere. Shift keeps each class's own
# margin, in the classes of flow/eco_shift_pins.tcl.
set shift_margins $::env(NIU_ECO_SHIFT_MARGINS)
if { $mode == "func" } {
  set smallest_margin $::env(NIU_ECO_HOLD_MARGIN)
} else {
  set smallest_margin [tcl::mathfunc::min {*}[dict values $shift_margins]]
}
proc prune_margin { endpoint startpoint } {
  if { $::mode == "func" } {
    return $::env(NIU_ECO_HOLD_MARGIN)
  }
  if { [string match "*u_macro/*" $endpoint] || [string match "*u_macro/*" $startpoint] } {
    set class macro
  } elseif { [string match "u_ring_node/*" $endpoint] } {
    set class ring_node
  } elseif { [string first "/" $startpoint] < 0 } {
    set class [expr { [string match "*/SI" $endpoint] ? "port_to_SI" : "port_to_D" }]
  } else {
    set class [expr { [string match "*/SI" $endpoint] ? "chain_SI" : "register_to_D" }]
  }
  return [dict get $::shift_margins $class]
}

proc prune_pins { name } {
  set cell [get_cells $name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if { [llength $input] != 1 || [llength $output] != 1 } {
    error "$name is no buffer"
  }
  return [list $input $output]
}

# spare slack of a cell
# The worst hold path into each endpoint behind the cell, less the margin of
# its class and less the cell's larger delay. A worst path that does not pass
# the cell only makes the figure smaller. The endpoints are kept for the
# check after a removal.
set endpoints_of [dict create]
proc prune_delay { input output function } {
  set delay ""
  foreach edge {rise fall} {
    set input_arrival [get_property $input arrival_min_$edge]
    set output_arrival [get_property $output arrival_min_$edge]
    if { [string is double -strict $input_arrival] && [string is double -strict $output_arrival]
         && abs($input_arrival) < 1e6 && abs($output_arrival) < 1e6 } {
      set edge_delay [expr { $output_arrival - $input_arrival }]
      if { $delay == "" || ($function == "max" && $edge_delay > $delay)
           || ($function == "min" && $edge_delay < $delay) } {
        set delay $edge_delay
      }
    }
  }
  return [expr { $delay == "" ? 0.0 : max(0.0, $delay) }]
}

proc prune_worst { endpoints } {
  set worst ""
  foreach path [find_timing_paths -to $endpoints -path_delay min -group_path_count [llength $endpoints] \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set margin [prune_margin [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    set value [expr { [get_property $path slack] - $margin }]
    if { $worst == "" || $value < $worst } {
      set worst $value
    }
  }
  return $worst
}

proc prune_spare { name } {
  lassign [prune_pins $name] input output
  set endpoints [get_fanout -from $output -endpoints_only -flat]
  dict set ::endpoints_of $name $endpoints
  if { $endpoints == {} } {
    return none
  }
  set worst [prune_worst $endpoints]
  if { $worst == "" } {
    return none
  }
  return [format %.3f [expr { $worst - [prune_delay $input $output max] }]]
}

# an upper bound of the spare slack, from the slack and arrivals at the pins
# The smallest margin and the cell's smaller delay make it an upper bound,
# which is all that the coordinator needs to choose what to time in full.
proc prune_bound { name } {
  lassign [prune_pins $name] input output
  set slack [get_property $output slack_min]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    return none
  }
  return [format %.3f [expr { $slack - $::smallest_margin - [prune_delay $input $output min] }]]
}

# worst slack less margin over the endpoints last found behind a cell
proc prune_check { name } {
  set endpoints [dict get $::endpoints_of $name]
  if { $endpoints == {} } {
    return none
  }
  set worst [prune_worst $endpoints]
  if { $worst == "" } {
    return none
  }
  return [format %.3f $worst]
}

# A rejected removal is undone by clearing every annotation and setting the
# committed ones again, since an annotation can't be taken off one arc.
proc prune_assign { name delay } {
  lassign [prune_pins $name] input output
  set_assigned_delay -cell -min -rise -fall -from $input -to $output $delay
}

# hold cells
# repair_timing names its buffers hold<n>, the ECO its delay cells
# niu_eco_shift_hold_<n>. A cell on a port's net stays, so that the port
# keeps its buffer, and so does one that drives an ECO slew buffer, which
# would otherwise be left behind another cell.
proc prune_list { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![regexp {(^|/)(hold[0-9]+|niu_eco_shift_hold_[0-9_]+)$} $name] } {
      continue
    }
    set on_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getBTermCount] > 0 } {
        set on_port 1
      }
      if { $net != "NULL" && [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          if { [regexp {(^|/)niu_eco_slew_buffer_[0-9]+$} [[$load getInst] getName]] } {
            set on_port 1
          }
        }
      }
    }
    if { !$on_port } {
      lappend names $name
    }
  }
  return $names
}

# requests
set removed {}
set requests [open $::env(NIU_PRUNE_REQUESTS) r]
set answers [open $::env(NIU_PRUNE_ANSWERS) w]
puts "NIU prune: $mode at $corner ready"
while { [gets $requests line] >= 0 } {
  set command [lindex $line 0]
  set argument [lindex $line 1]
  if { $command == "quit" } {
    break
  }
  if { [catch {
    switch $command {
      list { set answer [prune_list] }
      bound { set answer [prune_bound $argument] }
      spare { set answer [prune_spare $argument] }
      remove {
        prune_assign $argument 0.0
        set answer [prune_check $argument]
      }
      commit {
        lappend removed $argument
        set answer ok
      }
      restore {
        sta::remove_delay_slew_annotations
        foreach name $removed {
          prune_assign $name 0.0
        }
        set answer ok
      }
      worst {
        set scene [sta::find_scene $corner]
        set answer [format %.3f [sta::format_time [sta::worst_slack_scene $scene min] 3]]
      }
      default { error "unknown request $command" }
    }
  } message] } {
    set answer "error [string map {"\n" " "} $message]"
  }
  puts $answers $answer
  flush $answers
}
close $answers
close $requests
puts "NIU prune: $mode at $corner done"
