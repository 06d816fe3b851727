# Macro clock leaves at the pin channel (sourced by eco.tcl)
#
# The tree put each macro clock pin's buffer at the driver of its tap net,
# and up to 100 um of wire from there to the pin. That wire's delay is where
# the estimates went wrong (r08: six pins 25 to 62.8 ps ahead of their
# registers at SS once extracted). Here each buffer moves to its pin's
# channel, so the pin sees a short wire, and its input takes the tree net
# whose arrival plus the wire to the buffer meets the target. Each round
# routes the changed nets, measures every pin on the global route's wires and
# picks again from the tree nets with an input pin within reach of the
# buffer; every pin ends on the best net it has tried. A pin that still
# leads by more than the tolerance then has its buffer made one size smaller
# (slower) along NIU_MACRO_CLOCK_BUFFERS a round, each step kept only if it
# brings the pin nearer its target: on r10 the eject buffer's slice 1 write
# clock had no later tap in reach and led by 25.8 ps on the global route's
# wires, 28.7 ps extracted. A smaller cell keeps within the footprint of the
# one it replaces, so nothing else moves. (Sizing within the tap rounds,
# tried first, made the leaves of other pins drift to leads of up to 29.2 ps.)
set block [ord::get_db_block]
set lead $::env(NIU_MACRO_CLOCK_LEAD)
set per_um $::env(NIU_MACRO_WIRE_PS_PER_UM)
set halo $::env(NIU_MACRO_HALO)

# tree nets of each domain
set trees [dict create]
set tree_of_net [dict create]
foreach port $::env(NIU_CLOCK_PORTS) {
  set nets {}
  foreach entry [niu_tree_nets [niu_root_net $port]] {
    set net [lindex $entry 0]
    dict set tree_of_net [$net getName] $port
    lappend nets $net
  }
  dict set trees $port $nets
}

proc niu_leaf_target { clock_iterm lead } {
  set latest [tcl::mathfunc::max {*}[lmap register [niu_macro_registers $clock_iterm] {
    niu_clock_latency [niu_sta_pin [niu_clock_input $register]] slow
  }]]
  return [expr { $latest - $lead }]
}

proc niu_leaf_distance { points x y } {
  set nearest ""
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr { abs($point_x - $x) + abs($point_y - $y) }]
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}

# buffers to the pin channels
# The incremental route starts first, so that it sees the moves.
global_route -start_incremental
# A pin on a macro's west or east edge gets its buffer just past the halo on
# that side, level with the pin, and likewise for south and north.
set leaves {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  foreach clock_iterm [$macro getITerms] {
    if { [[$clock_iterm getMTerm] getSigType] != "CLOCK" || [$clock_iterm getNet] == "NULL" } {
      continue
    }
    set buffer [[[$clock_iterm getNet] getFirstOutput] getInst]
    if { ![niu_is_buffer $buffer] || [llength [[$clock_iterm getNet] getITerms]] != 2 } {
      error "[$macro getName]/[[$clock_iterm getMTerm] getName] has no buffer of its own"
    }
    lassign [niu_centre $clock_iterm] x y
    set gap [expr { $halo + 1.0 }]
    set sides [list [expr { $x - $left }] [list [expr { $left - $gap }] $y] \
                 [expr { $right - $x }] [list [expr { $right + $gap }] $y] \
                 [expr { $y - $bottom }] [list $x [expr { $bottom - $gap }]] \
                 [expr { $top - $y }] [list $x [expr { $top + $gap }]]]
    set place ""
    foreach { distance point } $sides {
      if { $place == "" || $distance < $nearest } {
        set nearest $distance
        set place $point
      }
    }
    set port [niu_tree_of [niu_cell_input $buffer] $tree_of_net]
    if { $port == "" } {
      error "the buffer of [$macro getName]/[[$clock_iterm getMTerm] getName] hangs on no tree"
    }
    set before_lead [expr { [niu_leaf_target $clock_iterm $lead] + $lead
                            - [niu_clock_latency [niu_sta_pin $clock_iterm] slow] }]
    set before_net [[niu_cell_input $buffer] getNet]
    lassign $place place_x place_y
    $buffer setLocation [ord::microns_to_dbu $place_x] [ord::microns_to_dbu $place_y]
    lappend leaves [dict create pin $clock_iterm buffer $buffer port $port place $place \
      before $before_lead best_error "" best_net ""]
  }
}

# legal sites for the moved buffers alone
set moved [lmap leaf $leaves { dict get $leaf buffer }]
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $moved && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set leaves [lmap leaf $leaves { dict set leaf place [niu_centre [dict get $leaf buffer]] }]

proc niu_leaf_connect { buffer net } {
  set input [niu_cell_input $buffer]
  if { [$input getNet] != $net } {
    $input disconnect
    $input connect $net
  }
}

proc niu_leaf_route { } {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# rounds on the global route's wires
niu_leaf_route
for { set round 1 } { $round <= $::env(NIU_MACRO_LEAF_ROUNDS) } { incr round } {
  global_route -start_incremental
  set changed 0
  set leaves [lmap leaf $leaves {
    set pin [dict get $leaf pin]
    set buffer [dict get $leaf buffer]
    set input [niu_cell_input $buffer]
    set target [niu_leaf_target $pin $lead]
    set latency [niu_clock_latency [niu_sta_pin $pin] slow]
    set error [expr { $latency - $target }]
    set net [$input getNet]
    if { [dict get $leaf best_error] == "" || abs($error) < abs([dict get $leaf best_error]) } {
      dict set leaf best_error $error
      dict set leaf best_net $net
    }
    if { abs($error) > $::env(NIU_MACRO_LEAD_TOLERANCE) } {
      # The buffer's own delay is measured; the tap wire is judged from the
      # tree net's nearest input pin, whose arrival the timer knows.
      set own_delay [expr { $latency - [niu_clock_latency [niu_sta_pin $input] slow] }]
      lassign [dict get $leaf place] x y
      set choice ""
      foreach candidate [dict get $trees [dict get $leaf port]] {
        foreach iterm [$candidate getITerms] {
          if { ![$iterm isInputSignal] || $iterm == $input } {
            continue
          }
          lassign [niu_centre $iterm] pin_x pin_y
          set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
          if { $distance > $::env(NIU_MACRO_LEAF_REACH) } {
            continue
          }
          set cost [expr { abs([niu_clock_latency [niu_sta_pin $iterm] slow] + $own_delay
                               + $per_um * $distance - $target) }]
          if { $choice == "" || $cost < $choice_cost } {
            set choice $candidate
            set choice_cost $cost
          }
        }
      }
      # A tap moves only when its estimate beats the pin's present error:
      # with nothing better in reach, the inject read clocks took the fclk
      # root net and led by 116 ps.
      if { $choice != "" && $choice != $net && $choice_cost < abs($error) } {
        niu_leaf_connect $buffer $choice
        incr changed
      }
    }
    set leaf
  }]
  niu_leaf_route
  puts "NIU eco macro leaves: round $round, $changed taps changed"
  if { $changed == 0 } {
    break
  }
}

# best net of each pin
global_route -start_incremental
foreach leaf $leaves {
  set pin [dict get $leaf pin]
  set error [expr { [niu_clock_latency [niu_sta_pin $pin] slow] - [niu_leaf_target $pin $lead] }]
  if { abs([dict get $leaf best_error]) < abs($error) } {
    niu_leaf_connect [dict get $leaf buffer] [dict get $leaf best_net]
  }
}
niu_leaf_route

# slower buffers for pins that still lead
set sizes $::env(NIU_MACRO_CLOCK_BUFFERS)
set sizing [lmap leaf $leaves { dict set leaf done 0 }]
for { set step 1 } { $step <= $::env(NIU_MACRO_LEAF_SIZE_STEPS) } { incr step } {
  global_route -start_incremental
  set stepped {}
  set sizing [lmap leaf $sizing {
    set pin [dict get $leaf pin]
    set buffer [dict get $leaf buffer]
    set error [expr { [niu_clock_latency [niu_sta_pin $pin] slow] - [niu_leaf_target $pin $lead] }]
    set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
    if { ![dict get $leaf done] && $error < -$::env(NIU_MACRO_LEAD_TOLERANCE)
         && $size >= 0 && $size + 1 < [llength $sizes] } {
      dict set leaf error $error
      dict set leaf master [[$buffer getMaster] getName]
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */[lindex $sizes [expr { $size + 1 }]]] 0]
      lappend stepped $buffer
    } else {
      dict set leaf done 1
    }
    set leaf
  }]
  niu_leaf_route
  if { $stepped == {} } {
    break
  }
  global_route -start_incremental
  set kept 0
  set sizing [lmap leaf $sizing {
    set buffer [dict get $leaf buffer]
    if { $buffer in $stepped } {
      set pin [dict get $leaf pin]
      set error [expr { [niu_clock_latency [niu_sta_pin $pin] slow] - [niu_leaf_target $pin $lead] }]
      if { abs($error) >= abs([dict get $leaf error]) } {
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */[dict get $leaf master]] 0]
        dict set leaf done 1
      } else {
        incr kept
      }
    }
    set leaf
  }]
  niu_leaf_route
  puts "NIU eco macro leaves: size step $step, [llength $stepped] buffers tried, $kept kept"
}

# delay stage for pins that still lead
# A pin with no later tap in reach, whose buffer no slower size helped, gets
# one more buffer ahead of its own, so the delay falls on that pin alone. On
# r23 the ejection slice 3 read clock kept a BUFx16f on an early tap net and
# led its registers by 32.2 ps on the global route's wires and 33.4 ps
# extracted. A BUFx2 alone overshot by up to 21 ps, so every stage size is
# tried, the largest first so that each smaller one fits where it was placed,
# and a stage is kept only at the size that brings its pin nearest the target.
# Every pin is measured before the first stage goes in, since a new stage's
# unrouted nets would upset the next pin's figure.
set stage_masters $::env(NIU_MACRO_DELAY_STAGES)
set leading {}
foreach leaf $leaves {
  set pin [dict get $leaf pin]
  set error [expr { [niu_clock_latency [niu_sta_pin $pin] slow] - [niu_leaf_target $pin $lead] }]
  if { $error < -$::env(NIU_MACRO_LEAD_TOLERANCE) } {
    lappend leading [list $leaf $error]
  }
}
global_route -start_incremental
set staged {}
foreach entry $leading {
  lassign $entry leaf error
  set pin [dict get $leaf pin]
  set buffer [dict get $leaf buffer]
  set input [niu_cell_input $buffer]
  set tap [$input getNet]
  set stage [niu_insert_cell [lindex $stage_masters 0] [$buffer getName]_delay [list $input] \
    [dict get $leaf place]]
  lappend staged [list $pin $buffer $stage $tap $error]
}
if { $staged != {} } {
  set stages [lmap entry $staged { lindex $entry 2 }]
  set locked {}
  foreach inst [$block getInsts] {
    if { $inst ni $stages && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
niu_leaf_route

set trials [dict create]
foreach master $stage_masters {
  if { $master != [lindex $stage_masters 0] } {
    global_route -start_incremental
    foreach entry $staged {
      replace_cell [get_cells [[lindex $entry 2] getName]] [lindex [get_lib_cells */$master] 0]
    }
    niu_leaf_route
  }
  foreach entry $staged {
    lassign $entry pin buffer stage
    set error [expr { [niu_clock_latency [niu_sta_pin $pin] slow] - [niu_leaf_target $pin $lead] }]
    dict lappend trials [$stage getName] [list $master $error]
  }
}

global_route -start_incremental
set kept 0
foreach entry $staged {
  lassign $entry pin buffer stage tap before
  set best [lindex [lsort -real -index 1 [lmap trial [dict get $trials [$stage getName]] {
    list [lindex $trial 0] [expr { abs([lindex $trial 1]) }]
  }]] 0]
  lassign $best master error
  puts [format "NIU eco macro leaves: %s stage %s, error %.1f ps against %.1f without" \
    [get_full_name [niu_sta_pin $pin]] $master $error [expr { abs($before) }]]
  if { $error < abs($before) } {
    replace_cell [get_cells [$stage getName]] [lindex [get_lib_cells */$master] 0]
    incr kept
    continue
  }
  set net [[niu_cell_output $stage] getNet]
  niu_leaf_connect $buffer $tap
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}
niu_leaf_route
puts "NIU eco macro leaves: [llength $staged] delay stages tried, $kept kept"

foreach leaf $leaves {
  set pin [dict get $leaf pin]
  set buffer [dict get $leaf buffer]
  set after_lead [expr { [niu_leaf_target $pin $lead] + $lead - [niu_clock_latency [niu_sta_pin $pin] slow] }]
  set cells [[$buffer getMaster] getName]
  set first $buffer
  set stage [$block findInst [$buffer getName]_delay]
  if { $stage != "NULL" } {
    set cells "[[$stage getMaster] getName] and $cells"
    set first $stage
  }
  lappend report_lines [format "NIU eco macro leaf: %s lead %.1f ps before, %.1f after, tap %s, %s, %.1f um of tap wire" \
    [get_full_name [niu_sta_pin $pin]] [dict get $leaf before] $after_lead \
    [[[niu_cell_input $first] getNet] getName] $cells \
    [niu_leaf_distance [lmap iterm [[[niu_cell_input $first] getNet] getITerms] {
      if { $iterm == [niu_cell_input $first] } { continue }
      niu_centre $iterm
    }] {*}[niu_centre $first]]]
}
check_placement -verbose
