# Static drop of a power grid variant on the final database (make ir-probe)
#
# Grid changes are judged here before a run: the grid of NIU_PROBE_PDN is
# built in place of the database's own, over the routed cells, and fed at
# the bump sites of signoff/niu.bumps.toml (NIU_PROBE_BUMPS, a line a point:
# net, layer, x, y) with each macro at 3 mW. The new
# stripes are not checked against the signal wires. Power is OpenSTA's at
# the typical corner with default activity, not sign-off's, so only the
# difference between variants counts. On r08's database, with sign-off's
# power table, the probe found the worst macro's drop within 2 mV of
# sign-off's, and the east pin band's about twice sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The kit's sheet resistance of each layer (ohm a square) and each cut (ohm),
# as sign-off's ir check reads them; the flow's set_layer_rc values are for
# minimum-width signal wires.
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

if { $::env(NIU_PROBE_PDN) != "" } {
  pdngen -ripup
  source $::env(NIU_PROBE_PDN)
  pdngen
  source $::env(NIU_FLOW)/pdn_check.tcl
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    psm::set_inst_power $inst [sta::find_scene typical] 0.003
  }
}

# NIU_PROBE_POWER may name a table of each instance's power in watts
# (instance, cell, three parts, total), such as sign-off's from its workload.
if { [info exists ::env(NIU_PROBE_POWER)] && $::env(NIU_PROBE_POWER) != "" } {
  # the table's names carry no escapes
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set stream [open $::env(NIU_PROBE_POWER)]
  gets $stream
  set annotated 0
  while { [gets $stream line] >= 0 } {
    set fields [split $line \t]
    if { [dict exists $by_name [lindex $fields 0]] } {
      psm::set_inst_power [dict get $by_name [lindex $fields 0]] [sta::find_scene typical] [lindex $fields end]
      incr annotated
    }
  }
  close $stream
  puts "NIU ir probe: $annotated instances given their power from $::env(NIU_PROBE_POWER)"
}

# bump sites
# The supply pins become plain straps, and each net gets one pin made of a
# 0.2 um square at every bump point.
set stream [open $::env(NIU_PROBE_BUMPS)]
set points [split [string trim [read $stream]] \n]
close $stream
set report [open $::env(NIU_PROBE_REPORT) w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach point $points {
    lassign $point point_net layer x y
    if { $point_net != $net_name } {
      continue
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr { $x - 100 }] [expr { $y - 100 }] \
      [expr { $x + 100 }] [expr { $y + 100 }]
    incr count
  }
  $pin setPlacementStatus FIRM
  set voltage [expr { $net_name == "VDD" ? 0.7 : 0.0 }]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage -corner typical
  analyze_power_grid -net $net_name -corner typical \
    -voltage_file $::env(NIU_PROBE_REPORT).$net_name.csv
  puts $report "$net_name: $count bump points"
}
close $report
