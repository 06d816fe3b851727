# ECO on the routed database (make eco-route)
#
# What sign-off still finds after the one detailed route is repaired here on
# extracted wires: output ports that meet logic with no buffer, slew over the
# limit, and shift-mode hold misses. r08's final database had scan_out[9]
# driven straight from its chain's last flop, two u_axi_mgr nets at 336 and
# 394 ps of slew (a hold buffer and a port buffer each driving 55 to 100 um
# of wire), and three ring_in_valid paths 9.4 ps short of hold in shift at
# SS. The session reads the shift SDC, since the slew misses lie on scan
# paths that the functional SDC holds constant, and the hold misses are
# shift's. The threshold-voltage ECO that follows judges the functional
# paths on the new route.
#
# Reads 5_3_fillcell.odb (ORFS's route) with its extraction
# 5_4_eco_route.spef (eco_route_extract.tcl, a session of its own since
# extract_parasitics drops the router's patches), writes 5_4_eco_route.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_route.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ICG SE pins held at 0 and the SDC read last, as in final_shift_report.tcl
set held [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set_case_analysis 0 $held
set ::clock_tree_built 1
read_sdc $::env(NIU_SDC_SHIFT)

source $::env(NIU_FLOW)/route_prepare.tcl
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

set ::niu_eco_lines {}
proc niu_eco_note { line } {
  lappend ::niu_eco_lines $line
  puts $line
}
proc niu_eco_state { when } {
  foreach corner $::env(CORNERS) {
    niu_eco_note [format "NIU eco route %s: shift %s hold WNS %.1f TNS %.1f ps" $when $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min] 1]]
  }
  niu_eco_note [format "NIU eco route %s: %d slew and %d capacitance violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
niu_eco_state before

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc niu_eco_legalize { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

global_route -start_incremental
# insert_buffer needs the detailed placer set up (SIGFPE otherwise, see eco.tcl)
niu_eco_legalize $before

# output ports
# An output port whose driver is no buffer gets one beside the port. Scan
# chains are stitched after the flow's port buffering, so a chain's last flop
# can drive its scan_out port directly (scan_out[9] on r08).
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(NIU_ECO_PORT_BUFFER)]
set output_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver ""
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr logic_loads
    }
  }
  if { $driver == "" || [regexp {^(TIE|BUF|HB)} $driver] } {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master niu_eco_output_buffer_$output_buffers]
  set port_net [odb::dbNet_create $block niu_eco_output_net_$output_buffers]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  niu_eco_note "NIU eco route: [$port getName] driven by $driver with $logic_loads logic loads, given a buffer"
  incr output_buffers
}
niu_eco_legalize $before

# slew and capacitance on the extracted wires
# The resizer sizes its new wires by the platform's layer RC.
source $::env(PLATFORM_DIR)/setRC.tcl
# The global-route ECO's delay cells are dont_touch, and the resizer can't
# buffer a net that drives one (RSZ-3006), so they lose the flag meanwhile.
set delay_cells {}
foreach inst [$block getInsts] {
  if { [string match "*niu_eco_shift_hold_*" [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend delay_cells $inst
  }
}
set slew_margin [expr { [info exists ::env(NIU_ECO_ROUTE_SLEW_MARGIN)] ? $::env(NIU_ECO_ROUTE_SLEW_MARGIN) : 10 }]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
foreach inst $delay_cells {
  $inst setDoNotTouch 1
}
niu_eco_state "after slew repair"

# shift-mode hold
# The pins are taken once the slew repair has sped up its nets. A new net has
# no wire in the timer, which makes its paths faster, and hold pessimistic.
# The cells are chosen as in eco_shift_pins.tcl, from NIU_ECO_DELAY_CELLS,
# whose delays are the fast corner's and so the smallest of any corner.
# The margin is smaller than at global route, since these wires are
# extracted: r08's flow put the worst endpoint 0.9 ps below sign-off's. At
# the global route's 5 ps, 401 endpoints took a cell here, and the detailed
# router then stopped on a neighbour's pin (DRT-1231).
set margin [expr { [info exists ::env(NIU_ECO_ROUTE_HOLD_MARGIN)] ? $::env(NIU_ECO_ROUTE_HOLD_MARGIN) : 2 }]
# A cell's delay here depends on its slew and load, so an endpoint that is
# still short after a round gets another cell, for three rounds at most.
set cells $::env(NIU_ECO_DELAY_CELLS)
set largest [lindex $cells end-1]
set largest_delay [lindex $cells end]
set shift_cells 0
set shift_pins [dict create]
for { set round 1 } { $round <= 3 } { incr round } {
  set worst [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0] } {
        dict set worst $pin [list $slack $corner]
      }
    }
  }
  if { [dict size $worst] == 0 } {
    break
  }
  foreach pin_name [lsort [dict keys $worst]] {
    lassign [dict get $worst $pin_name] slack corner
    set pin [get_pins -quiet $pin_name]
    if { $pin == "" } {
      niu_eco_note "NIU eco route: $pin_name misses hold by [format %.1f $slack] ps at $corner and is no cell pin"
      continue
    }
    set need [expr { $margin - $slack }]
    set chosen {}
    while { $need > $largest_delay } {
      lappend chosen $largest
      set need [expr { $need - $largest_delay }]
    }
    foreach {cell delay} $cells {
      if { $delay >= $need } {
        lappend chosen $cell
        break
      }
    }
    foreach cell $chosen {
      set buffer [insert_buffer -load_pins $pin -buffer_cell $cell \
        -buffer_name niu_eco_route_hold_$shift_cells -net_name niu_eco_route_hold_net_$shift_cells]
      set_dont_touch $buffer
      incr shift_cells
    }
    dict set shift_pins $pin_name 1
    niu_eco_note [format "NIU eco route: round %d, %s %.1f ps at %s, given %s" $round $pin_name \
      $slack $corner [join $chosen]]
  }
}
niu_eco_note "NIU eco route: $shift_cells delay cells on [dict size $shift_pins] shift-mode hold pins"
niu_eco_state "after delay cells"

niu_eco_legalize $before
check_placement -verbose

# wires of every net on a new, moved or resized cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set changed_nets [dict size $touched]

# The detailed router takes its pin access from each cell's neighbours in
# the row, and on a routed neighbour whose access changed it stops
# (DRT-1231). The nets of every cell beside a new, moved or resized one are
# routed again as well.
set rows [dict create]
foreach inst [$block getInsts] {
  dict lappend rows [lindex [$inst getLocation] 1] $inst
}
set site_gap [expr { 2 * [[lindex [$block getRows] 0] getSpacing] }]
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  set box [$inst getBBox]
  foreach other [dict get $rows [lindex [$inst getLocation] 1]] {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box xMax] < [$box xMin] - $site_gap
         || [$other_box xMin] > [$box xMax] + $site_gap } {
      continue
    }
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
niu_eco_note "NIU eco route: $changed_nets nets on new, moved or resized cells and\
  [expr { [dict size $touched] - $changed_nets }] more on their $neighbours row neighbours routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# detailed route with ORFS's settings, then antennas as ORFS repairs them
source $::env(NIU_FLOW)/route_detail_prepare.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_route.log -verbose 1 -drc_report_iter_step 5]
# A pin that still finds no access point stops the router (DRT-1231) with
# the pin named only in the log. Its net's wire goes, and the route runs
# again, three times at most.
proc niu_eco_detailed_route { route_args } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      return
    }
    set log [open $::env(LOG_DIR)/5_4_eco_route.log]
    set pin_name ""
    regexp {.*DRT-1231\] Pin (\S+) does not have access point} [read $log] -> pin_name
    close $log
    if { $attempt > 3 || $pin_name == "" } {
      error "NIU eco route: detailed route stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    set freed [niu_eco_free_around $inst]
    niu_eco_note "NIU eco route: $pin_name had no access point, $freed nets within a row of it routed again"
  }
}

# Wires of every net on the cells within one row and a few sites of a cell,
# which leaves the cell's pins free of other nets' wires. On r09 the first
# pin without an access point was on a net whose wire was already gone, so
# removing that net's wire alone changed nothing.
proc niu_eco_free_around { inst } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set height [expr { [$box yMax] - [$box yMin] }]
  set reach [expr { 4 * [[lindex [$block getRows] 0] getSpacing] }]
  set freed 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
         || [$other_box yMax] < [$box yMin] - $height || [$other_box yMin] > [$box yMax] + $height } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  return $freed
}
niu_eco_detailed_route $route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  niu_eco_detailed_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
if { ![design_is_routed] } {
  error "NIU eco route: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
source $::env(NIU_FLOW)/supply_connect.tcl
niu_eco_note "NIU eco route: supplies connected, [niu_supply_connect] dont_touch cells among them"
check_placement

set report [open $::env(REPORTS_DIR)/niu_eco_route.txt w]
puts $report "NIU ECO on the routed database (extracted wires, shift mode), generated by flow/eco_route.tcl"
foreach line $::niu_eco_lines {
  puts $report $line
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
