# Abstract, netlist and parasitics of the NIU for integration
set views $::env(NIU_VIEWS_DIR)
set database $::env(NIU_VIEWS_DB)
if { ![file isfile $database] } {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]

# abstract
set lef $views/niu.lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract obstructs the whole of every layer the block uses, M9 as well,
# which would bury the supply pins under an obstruction. The M9 obstruction is
# taken out again, since every M9 shape of the block is one of those pins.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M9" } {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      set covered 0
      foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if { [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1 } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        error "M9 shape of [$net getName] at [$box xMin] [$box yMin] is no pin, so M9 must stay obstructed"
      }
    }
  }
}

set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^\s*OBS\s*$} { set in_obstruction 1 }
    {^\s*END\s*$} { set in_obstruction 0; set dropping 0 }
    {^\s*LAYER (\S+) ;} {
      set dropping [expr { $in_obstruction && [lindex $match 1] == "M9" }]
    }
  }
  if { !$dropping } {
    lappend kept $line
  }
}
set stream [open $lef w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "NIU views: [expr { [llength $lines] - [llength $kept] }] lines of M9 obstruction taken out of niu.lef"

# pins by layer
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if { $layers == {} } {
    error "port [$bterm getName] has no pin shape"
  }
  dict incr pin_layers "[string tolower [$bterm getSigType]] [join [lsort -unique $layers] +]"
}
dict for {kind count} $pin_layers {
  puts "NIU views: $count ports with $kind pins"
}
foreach supply {"power M9" "ground M9"} {
  if { ![dict exists $pin_layers $supply] } {
    error "no $supply pin"
  }
}

# netlist
# Cells without signal pins (fill, decap, taps) are left out, as in the flow's
# own 6_final.v, so the netlist serves timing and simulation at the top.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical_masters [$master getName]
    }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $physical_masters } {
    incr left_out
  }
}
write_verilog -remove_cells $physical_masters $views/niu.v
puts "NIU views: niu.v has [expr { [llength [$block getInsts]] - $left_out }] cells, $left_out without signal pins left out"

# netlist with supplies
# This one keeps every cell, taps, fill and decap cells as well, since LVS
# compares it with the GDS, which holds them all.
set cells 0
set loose_pins 0
foreach inst [$block getInsts] {
  incr cells
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr loose_pins
    }
  }
}
if { $loose_pins > 0 } {
  error "$loose_pins supply pins of cells are on no supply net"
}
write_verilog -include_pwr_gnd $views/niu_pg.v
puts "NIU views: niu_pg.v has $cells cells, each with its VDD and VSS pins on the supply nets"

# parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction under the corner's name.
set wires $::env(NIU_VIEWS_WIRES)
switch $wires {
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner $::env(NIU_VIEWS_CORNERS) {
      set spef $views/niu_$corner.spef
      write_spef $spef
      if { ![file isfile $spef] || [file size $spef] == 0 } {
        error "extraction wrote no $spef, is $database routed?"
      }
    }
  }
  placement {
    puts "NIU views: no SPEF, the timing models estimate wires from placement"
  }
  default {
    error "NIU_VIEWS_WIRES is extracted or placement, not $wires"
  }
}
