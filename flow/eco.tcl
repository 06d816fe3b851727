# ECO at global route (make eco): shift-mode delay cells, macro clock
# leads, port buffers, slew and timing repair, before the one detailed route
#
# Reads 5_1_grt_leaves.odb (ORFS's global route, which make keeps aside as
# 5_1_grt_orfs.odb, with the macro clock leaves of flow/eco_leaves.tcl),
# writes 5_1_grt_eco.odb and copies it over 5_1_grt.odb, from which ORFS's
# detailed route starts; a second run starts again from ORFS's copy, not
# from its own result. The round follows signoff's closing notes, on the
# global route's estimated wires: repair, legalize only new and resized
# cells, update the global route of the nets whose pins moved or changed.
#
# r06 ran this ECO on the routed database instead, and then had to route
# every signal net again in detail: with the untouched nets' wires kept,
# the detailed router reached 1.7 million violations 60% into its first pass
# after 1,536 new cells, and a full second route took 95 to 130 minutes. Here
# the one detailed route follows the ECO, and what is left after it is for
# the threshold-voltage swaps on the routed database (flow/eco_vt.tcl),
# which need no new route.
#
# NIU_ECO_SHIFT_PINS names a file of pins, one "pin delay_cell..." a line,
# that miss hold in shift mode (written by flow/eco_shift_pins.tcl). The
# functional session can't see those paths, so each gets a delay cell ahead
# of it here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_leaves.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The func constraints hold scan_in at 0, and the resizer passes over a
# constant net, so a scan_in port's wire to its chain's first flop got no
# slew repair: on r10 scan_in[3]'s HB4 delay cell drove 69 um to
# u_axi_sub/strobe_store[578]/SI, 499 ps at SS on the global route's wires
# and 517 ps extracted, against 320. In shift mode the net switches. The
# ports have no input delay in func, so no timing path appears.
unset_case_analysis [get_ports scan_in*]
set block [ord::get_db_block]
# the routing layers of the global-route stage, for the incremental route
source $::env(NIU_FLOW)/route_prepare.tcl
# the detailed placer's padding, as ORFS's global-route stage sets it
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

source $::env(NIU_FLOW)/eco_util.tcl

# The macro clock leaves come from a session of their own (flow/eco_leaves.tcl):
# in this one, insert_buffer stopped after their rounds of incremental routing
# on nets still marked for new parasitics (EST-0104).
estimate_parasitics -global_routing
set stream [open $::env(REPORTS_DIR)/niu_eco_leaves.txt]
set report_lines [split [string trim [read $stream]] \n]
close $stream
set report_lines [concat $report_lines [niu_eco_slack before]]
source $::env(NIU_FLOW)/cts_util.tcl

# what every cell is and where, before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# The detailed placer must be set up before insert_buffer legalizes a new
# cell: in a session that has not run it, insert_buffer stops with SIGFPE
# in dpl::Opendp::pointOffMacro. The global route is legal, so nothing moves.
detailed_placement



# legalize only new and resized cells: every other cell is locked meanwhile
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
  check_placement -verbose
}

# shift-mode hold pins, each behind a delay cell
set shift_cells 0
if { [info exists ::env(NIU_ECO_SHIFT_PINS)] && [file exists $::env(NIU_ECO_SHIFT_PINS)] } {
  set stream [open $::env(NIU_ECO_SHIFT_PINS)]
  foreach line [split [read $stream] \n] {
    if { [string trim $line] == "" || [string index $line 0] == "#" } {
      continue
    }
    set pin_name [lindex $line 0]
    set pin [get_pins -quiet $pin_name]
    if { $pin == "" } {
      lappend report_lines "NIU eco: $pin_name is no cell pin, left as it is"
      continue
    }
    foreach cell [lrange [lindex [split $line ";"] 0] 1 end] {
      set buffer [insert_buffer -load_pins $pin -buffer_cell $cell \
        -buffer_name niu_eco_shift_hold_$shift_cells -net_name niu_eco_shift_hold_net_$shift_cells]
      # The functional repair below can't see why the cell is there, so it
      # may not take it out.
      set_dont_touch $buffer
      incr shift_cells
    }
  }
  close $stream
}
lappend report_lines "NIU eco: $shift_cells delay cells on shift-mode hold pins"

# a buffer at each input port that switches
# The scan chains are stitched after placement, past the flow's port
# buffering, so each scan_in port met its chain's first flop directly (16
# ports on r06, found by signoff's electrical check). Every input port whose
# net reaches more than one pin, or a pin of anything but a buffer or a hold
# buffer near the port, gets one next to the port. Clock ports keep their
# trees' roots as they are. The shift-mode delay cells above sit at their
# flops, so a scan_in port that meets one still drives the whole wire (r08:
# 346 ps of slew at scan_in[0]).
set clock_ports [concat $::env(NIU_CLOCK_PORTS) $::env(NIU_TEST_CLOCK_PORT)]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
       || [$port getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { $loads == {} } {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set dbu [$block getDbUnitsPerMicron]
  if { [llength $loads] == 1 } {
    set load [[lindex $loads 0] getInst]
    set master [[$load getMaster] getName]
    lassign [$load getLocation] load_x load_y
    set distance [expr { double(abs($load_x - $x) + abs($load_y - $y)) / $dbu }]
    if { [string match "BUF*" $master]
         || ([string match "HB*" $master] && $distance < $::env(NIU_ECO_PORT_HOLD_DISTANCE)) } {
      continue
    }
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(NIU_ECO_PORT_BUFFER) \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name niu_eco_port_buffer_$port_buffers -net_name niu_eco_port_net_$port_buffers
  incr port_buffers
}
lappend report_lines "NIU eco: $port_buffers input ports given a buffer"

# a buffer at each output port that logic drives
# Scan chains are stitched after the flow's port buffering, so a chain's
# last flop can drive its scan_out port directly (scan_out[9] on r08, which
# sign-off's electrical check found unbuffered).
set buffer_master [[ord::get_db] findMaster $::env(NIU_ECO_PORT_BUFFER)]
set output_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[[$iterm getInst] getMaster] getName]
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
  lappend report_lines "NIU eco: [$port getName] driven by a $driver, given a buffer"
  incr output_buffers
}
lappend report_lines "NIU eco: $output_buffers output ports given a buffer"
niu_eco_legalize $before

# slew and capacitance
# After r06's route, one high-fanout net in u_axi_mgr gave 52 pins up to
# 405 ps of slew at the slow corner against 320 (5 misses at global route),
# hence the margin (NIU_ECO_SLEW_MARGIN in flow/config_eco.mk).
# The HB delay cells count as buffers to the resizer, which then repairs
# slew with them (r10's final database has an HB1 named load_slew; a trial
# of fanout repair on r10's ECO database strung HB3 cells through 21 nets,
# slow setup -609.8 ps) or swaps a delay cell that drives a long wire for a
# BUFx2 (a trial on scan_in[3]'s HB4), which takes away the hold delay that
# the cell was put there for, in shift mode where this session can't see
# it. So a delay cell whose own wire misses the slew limit with the margin
# gets a buffer after it at its own site, no delay cell is chosen during
# the repair, and any that the repair resized gets its master back. A
# dont_touch cell among a net's loads stops the resizer's buffering with
# RSZ-3006, so the delay cells lose that flag meanwhile.
set ::niu_eco_slew_buffers 0
set ::niu_eco_delay_cells_restored 0
proc niu_eco_repair_design { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $::env(NIU_ECO_SLEW_LIMIT) * (100.0 - $::env(NIU_ECO_SLEW_MARGIN)) / 100.0 }]
  set delay_cells {}
  foreach inst [$block getInsts] {
    if { [string match "HB*" [[$inst getMaster] getName]] } {
      lappend delay_cells [list $inst [[$inst getMaster] getName] [$inst isDoNotTouch]]
      $inst setDoNotTouch 0
    }
  }
  foreach entry $delay_cells {
    set inst [lindex $entry 0]
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set output $iterm
      }
    }
    if { $output == "" } {
      continue
    }
    set net [$output getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin != "" } {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $worst > $limit } {
      lassign [$inst getLocation] x y
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(NIU_ECO_SLEW_BUFFER) \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name niu_eco_slew_buffer_$::niu_eco_slew_buffers \
        -net_name niu_eco_slew_net_$::niu_eco_slew_buffers
      puts [format "NIU eco: %s (%s) drives %.1f ps of slew, given a buffer" \
        [$inst getName] [[$inst getMaster] getName] $worst]
      incr ::niu_eco_slew_buffers
    }
  }
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin $::env(NIU_ECO_SLEW_MARGIN) -cap_margin $::env(NIU_ECO_SLEW_MARGIN) -verbose
  unset_dont_use [get_lib_cells */HB*]
  foreach entry $delay_cells {
    lassign $entry inst master flag
    if { [[$inst getMaster] getName] != $master } {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      incr ::niu_eco_delay_cells_restored
    }
    $inst setDoNotTouch $flag
  }
}

# functional repair: hold at the fast corner, slew, then setup
# Slew comes after hold, since a hold buffer that drives a long wire is
# itself a slew miss (r08: an HB4 chain on one u_axi_mgr net, 393.9 ps).
set margin [expr { [info exists ::env(NIU_ECO_HOLD_MARGIN)] ? $::env(NIU_ECO_HOLD_MARGIN) : 2 }]
repair_timing -hold -hold_margin $margin -verbose
niu_eco_repair_design
repair_timing -setup -verbose

niu_eco_legalize $before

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
lappend report_lines "NIU eco: [dict size $touched] nets on new, moved or resized cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt
estimate_parasitics -global_routing
set report_lines [concat $report_lines [niu_eco_slack "first round"]]

# second round on the new global route
# The first round judged the new cells' nets before they had a global route,
# and a net without one has no estimated wire. r08: setup +0.3 ps at the end
# of the repair, -18.6 ps once routed; scan_in[0]'s port buffer on the north
# edge, 230 um from its delay cell, left 358.8 ps of slew there.
global_route -start_incremental
repair_timing -setup -verbose
repair_timing -hold -hold_margin $margin -verbose
niu_eco_repair_design
niu_eco_legalize $before
lappend report_lines "NIU eco: $::niu_eco_slew_buffers buffers after delay cells that missed the slew limit, $::niu_eco_delay_cells_restored delay cells given their masters back"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco_2.rpt
estimate_parasitics -global_routing
source $::env(NIU_FLOW)/supply_connect.tcl
lappend report_lines "NIU eco: supplies connected, [niu_supply_connect] dont_touch cells among them"
check_placement

set report_lines [concat $report_lines [niu_eco_slack after]]
foreach lead [niu_macro_leads slow] {
  lassign $lead pin_name latency latest
  lappend report_lines [format "NIU eco after: macro %s lead %.1f ps" $pin_name [expr { $latest - $latency }]]
}
set report [open $::env(REPORTS_DIR)/niu_eco.txt w]
puts $report "NIU ECO at global route (estimated wires), generated by flow/eco.tcl"
foreach line $report_lines {
  puts $report $line
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_eco.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt_eco.odb $::env(RESULTS_DIR)/5_1_grt.odb
