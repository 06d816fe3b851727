# Threshold-voltage swaps on the routed database (make eco-vt)
#
# ASAP7's LVT, RVT and SLVT cells of one function share their size, pins and
# obstructions; only the implant layers differ. A swap therefore needs no new
# route, and one extraction of the route holds throughout.
#
# Setup: cells on paths that miss NIU_ECO_VT_SETUP_MARGIN at the slow corner
# go one step faster (RVT to LVT, LVT to SLVT). Hold: cells on paths that
# miss NIU_ECO_VT_HOLD_MARGIN at the typical or fast corner (make eco-vt
# loads all three) go one step slower, and a
# step that brings the slow corner's worst setup slack under the setup margin
# is taken back. Clock cells, registers, macros and cells set dont_touch
# (the ECO's delay cells on macro clock pins) are left as they are, apart
# from the clock cell of the latest registers of a tree whose skew at SS is
# over NIU_ECO_VT_SKEW_LIMIT.
# Reads 5_3_fillcell.odb (ORFS's detailed route with its fill) and its
# extraction 5_5_eco_vt.spef, writes 5_5_eco_vt.odb and copies it over
# 5_route.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
# NIU_ECO_VT_DB and NIU_ECO_VT_SPEF name another routed database and an
# extraction of it. The extraction comes from a session of its own
# (eco_vt_extract.tcl), since extract_parasitics drops the router's patches.
set vt_db [expr { [info exists ::env(NIU_ECO_VT_DB)] ? $::env(NIU_ECO_VT_DB) : "5_3_fillcell.odb" }]
set vt_spef [expr { [info exists ::env(NIU_ECO_VT_SPEF)] ? $::env(NIU_ECO_VT_SPEF) : "5_5_eco_vt.spef" }]
load_design $vt_db 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$vt_spef
}

# margins in ps; the environment may override them
set setup_margin [expr { [info exists ::env(NIU_ECO_VT_SETUP_MARGIN)] ? $::env(NIU_ECO_VT_SETUP_MARGIN) : 3 }]
set hold_margin [expr { [info exists ::env(NIU_ECO_VT_HOLD_MARGIN)] ? $::env(NIU_ECO_VT_HOLD_MARGIN) : 2 }]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc niu_vt_step { inst steps } {
  set master [[$inst getMaster] getName]
  foreach { from to } $steps {
    if { [string match "*$from" $master] } {
      set target [string range $master 0 end-[string length $from]]$to
      if { [[ord::get_db] findMaster $target] != "NULL" } {
        return $target
      }
    }
  }
  return ""
}

proc niu_vt_candidates { paths } {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      # ports have no instance
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$inst isDoNotTouch] } {
        continue
      }
      set name [$master getName]
      if { [regexp {^(DFF|SDF|DLL|ICG|DHL)} $name] } {
        continue
      }
      set is_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
          set is_clock 1
        }
      }
      if { !$is_clock } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

proc niu_vt_worst { corners kind } {
  set worst ""
  foreach corner $corners {
    set slack [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] $kind] 3]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Hold is judged at every corner but the slow one: sign-off's typical corner
# found a port path 0.3 ps short that the flow's fast corner passed.
set hold_corners [lsearch -all -inline -not -exact $::env(CORNERS) slow]

set ::niu_vt_lines {}
proc niu_vt_note { line } {
  lappend ::niu_vt_lines $line
  puts $line
}
niu_vt_note [format "NIU eco vt before: setup WNS %.1f ps (slow), hold WNS %.1f ps (%s)" \
  [niu_vt_worst slow max] [niu_vt_worst $hold_corners min] $hold_corners]

# setup
set setup_swaps 0
for { set round 0 } { $round < 10 } { incr round } {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
               -group_path_count 1000 -endpoint_path_count 1]
  if { $paths == {} } {
    break
  }
  set changed 0
  foreach inst [niu_vt_candidates $paths] {
    set target [niu_vt_step $inst $faster]
    if { $target != "" } {
      replace_cell [$inst getName] $target
      incr changed
    }
  }
  incr setup_swaps $changed
  if { $changed == 0 } {
    break
  }
}
niu_vt_note "NIU eco vt: $setup_swaps cells one step faster for setup"

# Launching registers of hold misses, and of shift-mode hold misses found by
# eco_vt_shift.tcl, may also go one step slower. r10's misses at FF sat on
# paths whose logic was RVT already: an SI pin in func (-1.8 ps) and an
# aclk-to-fclk crossing in shift (-4.5 ps).
proc niu_vt_launchers { paths } {
  set registers [dict create]
  foreach path $paths {
    set start [get_property $path startpoint]
    if { [get_property $start is_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $start] getInst]
    if { ![$inst isDoNotTouch] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

set shift_launchers {}
set stream [open $::env(RESULTS_DIR)/5_5_eco_vt_shift.txt]
foreach name [split [string trim [read $stream]] \n] {
  if { $name == "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "NIU eco vt: no register $name, listed by eco_vt_shift.tcl"
  }
  lappend shift_launchers $inst
}
close $stream
# the shift-mode steps first, each taken back if func setup objects
set shift_steps 0
set shift_undone 0
foreach inst $shift_launchers {
  set target [niu_vt_step $inst $slower]
  if { $target == "" } {
    continue
  }
  set was [[$inst getMaster] getName]
  replace_cell [$inst getName] $target
  if { [niu_vt_worst slow max] < $setup_margin } {
    replace_cell [$inst getName] $was
    incr shift_undone
  } else {
    incr shift_steps
  }
}
niu_vt_note "NIU eco vt: $shift_steps steps slower on launching registers of shift-mode hold misses, $shift_undone taken back for setup"

# hold
set hold_swaps 0
set hold_undone 0
for { set round 0 } { $round < 10 } { incr round } {
  # Each corner's cells are taken before the next search, which frees the
  # paths of the one before.
  set candidates [dict create]
  foreach corner $hold_corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                 -group_path_count 1000 -endpoint_path_count 1]
    foreach inst [concat [niu_vt_candidates $paths] [niu_vt_launchers $paths]] {
      dict set candidates [$inst getName] $inst
    }
  }
  if { [dict size $candidates] == 0 } {
    break
  }
  set changed 0
  foreach inst [dict values $candidates] {
    set target [niu_vt_step $inst $slower]
    if { $target == "" } {
      continue
    }
    set was [[$inst getMaster] getName]
    replace_cell [$inst getName] $target
    if { [niu_vt_worst slow max] < $setup_margin } {
      replace_cell [$inst getName] $was
      incr hold_undone
    } else {
      incr changed
    }
  }
  incr hold_swaps $changed
  if { $changed == 0 } {
    break
  }
}
niu_vt_note "NIU eco vt: $hold_swaps cells one step slower for hold, $hold_undone steps taken back for setup"
niu_vt_note [format "NIU eco vt after: setup WNS %.1f ps (slow), hold WNS %.1f ps (%s)" \
  [niu_vt_worst slow max] [niu_vt_worst $hold_corners min] $hold_corners]

# clock skew over each tree's registers at SS
# The trees are balanced on estimated wires, and one routed clock net can
# come out slower than its estimate (r16: aclk at 80.8 ps against 80, from
# one net with 39.6 ps of wire delay to a leaf buffer where r14 had 21.2).
# The gate or buffer that drives the latest registers goes one step faster,
# and the step is taken back if the skew does not fall or setup at SS or
# hold at TT and FF falls below its margin. Once no faster step helps, the
# gate or buffer that drives the earliest registers goes one step slower on
# the same terms (r30: aclk at 80.6 ps after two faster steps, with the third
# taken back). A cell that has no flavour left in that direction passes the
# step to the cell that clocks it, up to three levels (r30: the earliest aclk
# registers hang on an RVT clock gate that a tree buffer of the third level
# drives). Such a step moves every register below that buffer, so it is also
# taken back if it brings any macro clock pin further than
# NIU_MACRO_LEAD_MAX ahead of its registers at SS (DR-12).
source $::env(NIU_FLOW)/cts_util.tcl
proc niu_vt_skew { pins } {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [niu_clock_latency $pin slow]
    if { $earliest == "" || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival $pin]
    }
    if { $latest == "" || $arrival > [lindex $latest 0] } {
      set latest [list $arrival $pin]
    }
  }
  return [list [expr { [lindex $latest 0] - [lindex $earliest 0] }] [lindex $latest 1] [lindex $earliest 1]]
}

# the largest lead of a macro clock pin over its registers at SS, in ps
proc niu_vt_lead { } {
  return [tcl::mathfunc::max {*}[lmap lead [niu_macro_leads slow] {
    expr { [lindex $lead 2] - [lindex $lead 1] }
  }]]
}

# One step of the clock cell that drives pin, or of a cell above it, from
# steps; taken back, and 0 returned, if the skew does not fall or a margin or
# the lead cap is lost. Sets the caller's skew, latest_pin and earliest_pin
# on success.
proc niu_vt_skew_step { tree pins pin steps setup_margin hold_margin hold_corners } {
  upvar skew skew latest_pin latest_pin earliest_pin earliest_pin
  set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set target [niu_vt_step $inst $steps]
  for { set level 0 } { $target == "" && $level < 3 } { incr level } {
    set input [niu_clock_input $inst]
    if { $input == "NULL" || $input == "" || [$input getNet] == "NULL"
         || [[$input getNet] getFirstOutput] == "NULL" } {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    set target [niu_vt_step $inst $steps]
  }
  if { $target == "" } {
    niu_vt_note "NIU eco vt: $tree skew [format %.1f $skew] ps, [$inst getName] has no flavour to step to"
    return 0
  }
  set setup_before [niu_vt_worst slow max]
  set hold_before [niu_vt_worst $hold_corners min]
  set lead_before [niu_vt_lead]
  set was [[$inst getMaster] getName]
  replace_cell [$inst getName] $target
  lassign [niu_vt_skew $pins] new_skew new_latest new_earliest
  if { $new_skew >= $skew
       || [niu_vt_worst slow max] < min($setup_margin, $setup_before)
       || [niu_vt_worst $hold_corners min] < min($hold_margin, $hold_before)
       || [niu_vt_lead] > max($::env(NIU_MACRO_LEAD_MAX), $lead_before) } {
    replace_cell [$inst getName] $was
    niu_vt_note "NIU eco vt: $tree skew [format %.1f $skew] ps, [$inst getName] to $target taken back"
    return 0
  }
  niu_vt_note [format "NIU eco vt: %s skew %.1f to %.1f ps, %s to %s" $tree $skew $new_skew [$inst getName] $target]
  set skew $new_skew
  set latest_pin $new_latest
  set earliest_pin $new_earliest
  return 1
}
set skew_limit $::env(NIU_ECO_VT_SKEW_LIMIT)
set skew_steps 0
dict for {tree pins} [niu_tree_registers] {
  lassign [niu_vt_skew $pins] skew latest_pin earliest_pin
  set start $skew
  for { set round 0 } { $round < $::env(NIU_ECO_VT_SKEW_ROUNDS) && $skew > $skew_limit } { incr round } {
    if { ![niu_vt_skew_step $tree $pins $latest_pin $faster $setup_margin $hold_margin $hold_corners] } {
      break
    }
    incr skew_steps
  }
  for { set round 0 } { $round < $::env(NIU_ECO_VT_SKEW_ROUNDS) && $skew > $skew_limit } { incr round } {
    if { ![niu_vt_skew_step $tree $pins $earliest_pin $slower $setup_margin $hold_margin $hold_corners] } {
      break
    }
    incr skew_steps
  }
  niu_vt_note [format "NIU eco vt: %s skew over its registers at SS %.1f ps, %.1f before the steps" $tree $skew $start]
}
niu_vt_note "NIU eco vt: $skew_steps clock cells one step faster or slower for skew"
niu_vt_note [format "NIU eco vt after skew: setup WNS %.1f ps (slow), hold WNS %.1f ps (%s)" \
  [niu_vt_worst slow max] [niu_vt_worst $hold_corners min] $hold_corners]

source $::env(NIU_FLOW)/supply_connect.tcl
niu_vt_note "NIU eco vt: supplies connected, [niu_supply_connect] dont_touch cells among them"

set report [open $::env(REPORTS_DIR)/niu_eco_vt.txt w]
puts $report "NIU threshold-voltage swaps on the routed database, generated by flow/eco_vt.tcl"
foreach line $::niu_vt_lines {
  puts $report $line
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_vt.odb
file copy -force $::env(RESULTS_DIR)/5_5_eco_vt.odb $::env(RESULTS_DIR)/5_route.odb
