# Scan chains ordered by clock-tree leaf, once the trees are built (POST_CTS_TCL)
#
# The chains are stitched by location after global placement, before any
# tree exists, so a link often runs from a flop on an early leaf to one on a
# late leaf, and hold repair then pads it. Here each chain keeps its flops,
# its lockup latch and its ports, and only its order changes. Flops are
# taken in falling order of their leaf's fast-corner clock arrival, the
# nearest first within a band of NIU_SCAN_LEAF_TOLERANCE ps, so a link
# captures at most that much later than it launches. Within the band a step
# to a later flop costs wire, and a step to another leaf counts as later
# unless it is earlier by the extraction margin (settings in flow/config.mk).

set block [ord::get_db_block]
set ::unit [expr { double([$block getDbUnitsPerMicron]) }]
set unit $::unit
set tolerance $::env(NIU_SCAN_LEAF_TOLERANCE)
set arrival_corner fast
set ::scan_leaf_cost 1.0
set ::scan_late_cost $::env(NIU_SCAN_LATE_COST)
set ::scan_extraction_margin $::env(NIU_SCAN_EXTRACTION_MARGIN)

# chain pins behind a net
# Placement's slew repair may put buffers on a QN net, so the next pin of a
# chain is found through them.
proc scan_chain_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" && [string match SDFH* [[$inst getMaster] getName]] } {
      lappend loads $iterm
    } elseif { $pin == "D" && [string match scan_lockup_* [$inst getName]] } {
      lappend loads $iterm
    } elseif { [niu_is_buffer $inst] } {
      set output [[niu_cell_output $inst] getNet]
      if { $output != "NULL" } {
        lappend loads {*}[scan_chain_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads $bterm
    }
  }
  return $loads
}

proc scan_place { inst } {
  lassign [$inst getOrigin] x y
  return [list $x $y]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# current chains
# Each chain is a list of segments, one a clock tree, split at its lockup latch.
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
set chains {}
set lockups {}
set old_wire 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set segment {}
  set lockup ""
  set previous ""
  while { 1 } {
    set loads [scan_chain_loads $net]
    if { [llength $loads] != 1 } {
      error "scan restitch: [$net getName] feeds [llength $loads] chain pins"
    }
    set load [lindex $loads 0]
    if { [string match "*dbBTerm*" $load] } {
      break
    }
    set inst [$load getInst]
    if { [[$load getMTerm] getName] == "D" } {
      set lockup $inst
      lappend segments $segment
      set segment {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if { $previous != "" } {
      set old_wire [expr { $old_wire + [scan_distance [scan_place $previous] [scan_place $inst]] }]
    }
    lappend segment $inst
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend segments $segment
  lappend chains $segments
  lappend lockups $lockup
}

# leaves and their arrivals
set leaf_arrival [dict create]
set leaf_of [dict create]
foreach segments $chains {
  foreach segment $segments {
    foreach flop $segment {
      set clock_net [[$flop findITerm CLK] getNet]
      set leaf [$clock_net getName]
      dict set leaf_of $flop $leaf
      if { ![dict exists $leaf_arrival $leaf] } {
        dict set leaf_arrival $leaf [niu_clock_latency [niu_sta_pin [$flop findITerm CLK]] $arrival_corner]
      }
    }
  }
}
puts "scan restitch: [dict size $leaf_arrival] leaves, arrivals at the $arrival_corner corner"

# order of one segment from a starting place
# Flops are taken in falling order of their leaf's arrival, the nearest of
# those within the band first. Changing leaf costs a little wire, so that a
# leaf's flops stay together where that is nearly as short.
proc scan_order { flops start leaf_of leaf_arrival tolerance } {
  set pending {}
  foreach flop $flops {
    set leaf [dict get $leaf_of $flop]
    lappend pending [list $flop [dict get $leaf_arrival $leaf] [scan_place $flop] $leaf]
  }
  set pending [lsort -real -decreasing -index 1 $pending]
  set order {}
  set here $start
  set here_leaf ""
  set here_arrival [lindex $pending 0 1]
  set leaf_cost [expr { $::scan_leaf_cost * $::unit }]
  set late_cost [expr { $::scan_late_cost * $::unit }]
  while { $pending != {} } {
    set latest [lindex $pending 0 1]
    set best 0
    set best_distance -1
    set index 0
    foreach entry $pending {
      lassign $entry flop arrival place leaf
      if { $arrival < $latest - $tolerance } {
        break
      }
      set distance [scan_distance $here $place]
      set reach $here_arrival
      if { $leaf != $here_leaf } {
        set distance [expr { $distance + $leaf_cost }]
        set reach [expr { $here_arrival - $::scan_extraction_margin }]
      }
      if { $arrival > $reach } {
        set distance [expr { $distance + ($arrival - $reach) * $late_cost }]
      }
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $pending $best] flop here_arrival here here_leaf
    set pending [lreplace $pending $best $best]
    lappend order $flop
  }
  return $order
}

# new order
# A chain must not end on a synchronizer's first stage, so such a flop
# trades places with the nearest earlier flop that is not one.
set new_chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [$port getBBox]
  set here [list [$box xMin] [$box yMin]]
  set new_segments {}
  foreach segment [lindex $chains $chain] {
    set order [scan_order $segment $here $leaf_of $leaf_arrival $tolerance]
    set here [scan_place [lindex $order end]]
    lappend new_segments $order
  }
  set last [lindex $new_segments end]
  set end [expr { [llength $last] - 1 }]
  set position $end
  while { $position >= 0 && [regexp {(^|/)stage1[^/]*$} [[lindex $last $position] getName]] } {
    incr position -1
  }
  if { $position < 0 } {
    error "scan restitch: chain $chain cannot end off a synchronizer's first stage"
  }
  if { $position != $end } {
    set moved [lindex $last $position]
    lset last $position [lindex $last $end]
    lset last $end $moved
  }
  lset new_segments end $last
  lappend new_chains $new_segments
}

# rewire
# SI pins move to their new driver's QN net. A buffer left without loads
# by that (one that placement put ahead of an SI pin) is removed.
set emptied {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set lockup [lindex $lockups $chain]
  set old_out [$out_port getNet]
  $out_port disconnect
  lappend emptied $old_out
  set net $in_net
  set segment_index 0
  foreach segment [lindex $new_chains $chain] {
    if { $segment_index > 0 } {
      set d_pin [$lockup findITerm D]
      lappend emptied [$d_pin getNet]
      $d_pin disconnect
      $d_pin connect $net
      set previous [lindex $new_chains $chain [expr { $segment_index - 1 }] end]
      set clock_pin [$lockup findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$previous findITerm CLK] getNet]
      $lockup setOrigin {*}[$previous getOrigin]
      $lockup setPlacementStatus PLACED
      set net [[$lockup findITerm Q] getNet]
    }
    foreach flop $segment {
      set si [$flop findITerm SI]
      lappend emptied [$si getNet]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    incr segment_index
  }
  $out_port connect $net
}
# Buffers go in order of their nets' names. Sorted as objects, the nets
# took the order of their addresses, which differ from run to run, and so
# did the database's later IDs and the global route built on them.
set removed 0
foreach name [lsort -unique [lmap net $emptied { $net getName }]] {
  set net [$block findNet $name]
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [$net getBTermCount] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![niu_is_buffer [$driver getInst]] } {
      break
    }
    set inst [$driver getInst]
    set input_net [[niu_cell_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}

# report
# The chain table keeps scan_stitch.tcl's form, which the shift simulation reads.
set new_wire 0
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set listing {}
set summary {}
set late_links 0
set worst_link 0.0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous ""
  set wire 0
  set counts [dict create]
  set position 0
  set flops 0
  foreach segment [lindex $new_chains $chain] {
    set previous_leaf ""
    foreach flop $segment {
      set leaf [dict get $leaf_of $flop]
      if { $previous != "" } {
        set wire [expr { $wire + [scan_distance [scan_place $previous] [scan_place $flop]] }]
      }
      if { $previous_leaf != "" } {
        set skew [expr { [dict get $leaf_arrival $leaf] - [dict get $leaf_arrival $previous_leaf] }]
        if { $skew > 0 } {
          incr late_links
        }
        set worst_link [expr { max($worst_link, $skew) }]
      }
      lassign [scan_place $flop] x y
      lappend listing [format "%3d  %5d  %8.1f %8.2f %8.2f  %s" $chain $position \
        [dict get $leaf_arrival $leaf] [expr { $x / $unit }] [expr { $y / $unit }] [$flop getName]]
      set previous $flop
      set previous_leaf $leaf
      incr position
      incr flops
    }
  }
  set new_wire [expr { $new_wire + $wire }]
  set lockup [lindex $lockups $chain]
  lappend summary [format "%3d  %6d  %-24s %-16s %8.1f  %s" $chain $flops \
    "[llength [lindex $new_chains $chain]] trees" [expr { $lockup == "" ? "-" : [$lockup getName] }] \
    [expr { $wire / $unit }] [expr { $flops % 2 ? "inverted" : "true" }]]
}
set report [open $report_file w]
puts $report "Scan chains of [$block getName], ordered by clock-tree leaf after the trees by flow/scan_restitch.tcl"
puts $report ""
puts $report "Leaves are taken in falling order of $arrival_corner-corner clock arrival within a band of"
puts $report "$tolerance ps. Flop-to-flop wire: [format %.1f [expr { $old_wire / $unit }]] um in the placement order,"
puts $report "[format %.1f [expr { $new_wire / $unit }]] um in this one. Links between leaves that capture later than"
puts $report "they launch: $late_links, the latest by [format %.1f $worst_link] ps. Buffers removed: $removed."
puts $report ""
puts $report "chain  flops  domains                  lockup latch     wire um  flush"
foreach line $summary {
  puts $report $line
}
puts $report ""
puts $report "Order from scan_in, with each leaf's clock arrival (ps) and cell origin (um)"
puts $report "chain   pos   arrival        x        y  instance"
foreach line $listing {
  puts $report $line
}
close $report
if { $new_wire > $::env(NIU_SCAN_WIRE_LIMIT) * $old_wire } {
  error "scan restitch: [format %.1f [expr { $new_wire / $unit }]] um of chain wire, over $::env(NIU_SCAN_WIRE_LIMIT) times the [format %.1f [expr { $old_wire / $unit }]] um of the placement order"
}
puts "scan restitch: wire [format %.1f [expr { $old_wire / $unit }]] um before, [format %.1f [expr { $new_wire / $unit }]] um after, $late_links late links (latest [format %.1f $worst_link] ps), $removed buffers removed"
