# Static drop of a power grid variant on the final database (make ir-probe)
#
# Grid changes are judged here before a run: the grid of NIU_PROBE_PDN is
# built in place of the database's own, over the routed cells, and fed at
# the bump sites of signoff/niu.bumps.toml (NIU_PROBE_BUMPS, a line a point:
# net, layer, x, y). The new stripes are not checked against the signal
# wires. Each instance draws its power from sign-off's table
# (NIU_PROBE_POWER), and each macro the limits' power.macro_mw on top.
#
# The database is read without Liberty on purpose. With Liberty loaded,
# analyze_power_grid adds OpenSTA's own power of every cell to the power set
# here, so the logic counted twice and the pin bands' drop came out at about
# twice sign-off's.
read_db $::env(RESULTS_DIR)/6_final.odb
define_corners typical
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

# power of each instance
# The table (instance, cell, three parts, total, in watts) carries no escapes
# in its names.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $::env(NIU_PROBE_POWER)]
gets $stream
set annotated 0
set total 0.0
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  set name [lindex $fields 0]
  if { ![dict exists $by_name $name] } {
    error "NIU ir probe: $name of $::env(NIU_PROBE_POWER) is not in the database"
  }
  set inst [dict get $by_name $name]
  set power [lindex $fields end]
  if { [[$inst getMaster] isBlock] } {
    set power [expr { $power + $::env(NIU_PROBE_MACRO_MW) * 1e-3 }]
  }
  psm::set_inst_power $inst [sta::find_scene typical] $power
  set total [expr { $total + $power }]
  incr annotated
}
close $stream
if { $annotated == 0 } {
  error "NIU ir probe: no instance power in $::env(NIU_PROBE_POWER)"
}
puts [format "NIU ir probe: %d instances draw %.2f mW from %s" $annotated [expr { $total * 1e3 }] \
  $::env(NIU_PROBE_POWER)]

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
