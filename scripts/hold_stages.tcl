# Flow step of each hold cell and slew buffer, the other buffers by generator, flavour steps after the route
source [file join [file dirname [info script]] checks_common.tcl]

# repair_timing's hold buffers and the global-route ECO's delay cells, by
# the last part of their hierarchical names
set ::hold_pattern {^(hold[0-9]+|niu_eco_shift_hold_[0-9_]+)$}
# insert_buffer appends a number of its own to the ECO's index
# (niu_eco_slew_buffer_019660 for the first), so a slew buffer is told by the
# cell that drives it, never by its number.
set ::slew_pattern {^niu_eco_slew_buffer_[0-9]+$}

proc name_tail { name } {
  return [lindex [split $name /] end]
}

# names as the timer prints them, without the database's escapes
proc timer_name { name } {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc open_database { path } {
  if { ![file isfile $path] } {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return $database
}

proc tracked_names { path } {
  set database [open_database $path]
  set names [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set tail [name_tail [$inst getName]]
    if { [regexp $::hold_pattern $tail] } {
      dict set names [$inst getName] hold
    } elseif { [regexp $::slew_pattern $tail] } {
      dict set names [$inst getName] slew
    }
  }
  odb::dbDatabase_destroy $database
  return $names
}

proc input_driver { inst } {
  set inputs [signal_iterms $inst INPUT]
  if { [llength $inputs] != 1 } {
    error "[$inst getName] has [llength $inputs] signal inputs"
  }
  set net [[lindex $inputs 0] getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# flavour of an ASAP7 master, slowest last
proc flavour_of { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> stem flavour] } {
    return {}
  }
  return [list $stem [lsearch -exact {SL L R} $flavour]]
}

run_check hold_stages {
  set path [required_env CHECK_DB]
  set stages [required_env CHECK_STAGE_DBS]
  set vt_base [required_env CHECK_VT_DB]
  set table [required_env CHECK_TABLE]
  file delete $table
  set block [read_database $path]

  # generators of buffers and delay cells
  # Each name of a buffer or HB cell in the final database must come from
  # one of these, so that a new form of hold repair stops the report instead
  # of going uncounted. The macro clock taps are matched by their full names.
  set clock_ports [join [flow_setting NIU_CLOCK_PORTS] |]
  set generators [list \
    hold {hold[0-9]+} \
    shift_hold {niu_eco_shift_hold_[0-9_]+} \
    slew {niu_eco_slew_buffer_[0-9]+} \
    route_hold {niu_eco_route_hold_[0-9_]+} \
    eco_ports {niu_eco_(port|output)_buffer_[0-9_]+} \
    ports {(input|output)[0-9]+} \
    placement {place[0-9]+} \
    design {(wire|load_slew|max_cap|max_length|fanout)[0-9]+} \
    setup {(rebuffer|split)[0-9]+} \
    cts {clkbuf_[A-Za-z0-9_]+|clkload[0-9]+} \
    roots "($clock_ports)_(root_buffer|input_buffer|leaf_buffer\[0-9\]+)" \
    trunk "test_clock_root|test_clock_($clock_ports)_(repeater|delay)\[0-9\]+"]
  set macro_taps [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set stem [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
      foreach mterm [[$inst getMaster] getMTerms] {
        dict set macro_taps ${stem}_[$mterm getName]_buffer 1
        dict set macro_taps ${stem}_[$mterm getName]_buffer_delay 1
      }
    }
  }

  # repeaters of the final database
  set repeaters [dict create]
  set hold_cells [dict create]
  set slew_buffers [dict create]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^(BUF|HB)} [$master getName]] } {
      continue
    }
    set name [$inst getName]
    set tail [name_tail $name]
    set generator ""
    if { [dict exists $macro_taps $name] } {
      set generator macro_taps
    }
    foreach {key pattern} $generators {
      if { $generator == "" && [regexp "^($pattern)\$" $tail] } {
        set generator $key
      }
    }
    switch $generator {
      "" {
        lappend unknown "$name ([$master getName])"
        continue
      }
      route_hold {
        error "$name is a delay cell of the routed ECO (flow/eco_route.tcl, make eco-route),\
          which make final does not run and this report does not place"
      }
      hold - shift_hold {
        dict set hold_cells $name 1
      }
      slew {
        # The ECO puts a slew buffer only behind an HB cell whose own wire
        # misses the slew limit. It serves hold when that cell is a hold cell.
        set driver [input_driver $inst]
        if { $driver == "NULL" } {
          error "$name has no driver, so the report can't tell why it is there"
        }
        if { ![regexp {^HB} [[$driver getMaster] getName]] } {
          error "$name follows [$driver getName] ([[$driver getMaster] getName]), which is no delay cell,\
            so the report can't tell why it is there"
        }
        if { [regexp $::hold_pattern [name_tail [$driver getName]]] } {
          set generator slew_hold
          dict set slew_buffers $name [list [$driver getName] [$master getName] [master_area $master]]
        } else {
          set generator slew_other
        }
      }
    }
    set entry {0 0 0.0}
    if { [dict exists $repeaters $generator] } {
      set entry [dict get $repeaters $generator]
    }
    lassign $entry cells delay_cells area
    dict set repeaters $generator [list [incr cells] [expr { $delay_cells + [regexp {^HB} [$master getName]] }] \
      [expr { $area + [master_area $master] }]]
  }
  if { $unknown != {} } {
    error "[llength $unknown] buffers or delay cells whose names no known generator gives, so\
      the report can't tell whether they repair hold: [join [lrange $unknown 0 9] {, }]"
  }
  if { [dict size $hold_cells] == 0 } {
    error "no hold cells in $path"
  }

  # stage of each cell
  # A cell counts from the earliest stage after which its name stays in
  # every database, so a name that a later step took out and used again
  # goes to the later step.
  set present {}
  foreach stage $stages {
    lappend present [tracked_names $stage]
  }
  set count [llength $stages]
  set first_of [dict create]
  foreach name [concat [dict keys $hold_cells] [dict keys $slew_buffers]] {
    set first -
    for { set index [expr { $count - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![dict exists [lindex $present $index] $name] } {
        break
      }
      set first [file tail [lindex $stages $index]]
    }
    dict set first_of $name $first
  }

  # threshold-voltage steps after the route
  # The routed database before the threshold-voltage ECO must hold every
  # standard cell of the final one, and each master change must be a
  # flavour step of one cell.
  set base [open_database $vt_base]
  set base_block [[$base getChip] getBlock]
  set steps {}
  set inserted {}
  set base_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [cell_class $master] != "standard" } {
      continue
    }
    set before [$base_block findInst [$inst getName]]
    if { $before == "NULL" } {
      lappend inserted [$inst getName]
      continue
    }
    incr base_cells
    set from [[$before getMaster] getName]
    set to [$master getName]
    if { $from == $to } {
      continue
    }
    lassign [flavour_of $from] from_stem from_index
    lassign [flavour_of $to] to_stem to_index
    if { $from_stem == "" || $from_stem != $to_stem } {
      error "[$inst getName] went from $from to $to after [file tail $vt_base], which is no flavour step"
    }
    set kind other
    if { [regexp $::hold_pattern [name_tail [$inst getName]]] } {
      set kind hold
    } elseif { [regexp {^(DFF|SDF|DLL|DHL)} $to] } {
      set kind register
    }
    lappend steps [list [$inst getName] $from $to [expr { $to_index - $from_index }] \
      [master_area [$before getMaster]] [master_area $master] $kind]
  }
  odb::dbDatabase_destroy $base
  if { $inserted != {} } {
    error "[llength $inserted] standard cells of [file tail $path] are not in [file tail $vt_base]\
      ([join [lrange $inserted 0 4] {, }]): a step after the detailed route inserted cells,\
      which this report does not place"
  }

  # table
  set stream [open $table.part w]
  puts $stream "# origin of each hold cell, generated by scripts/hold_stages.tcl"
  puts $stream "database [file tail $path]"
  puts $stream "stages [join [lmap stage $stages { file tail $stage }]]"
  puts $stream "vt_base [file tail $vt_base] $base_cells"
  puts $stream "slew_buffer_master [flow_setting NIU_ECO_SLEW_BUFFER]"
  puts $stream "port_hold_distance [flow_setting NIU_ECO_PORT_HOLD_DISTANCE]"
  foreach name [dict keys $hold_cells] {
    puts $stream "cell [timer_name $name] [dict get $first_of $name]"
  }
  dict for {name fields} $slew_buffers {
    lassign $fields driver master area
    puts $stream [format "slew %s %s %s %s %.6f" [timer_name $name] [dict get $first_of $name] \
      [timer_name $driver] $master $area]
  }
  dict for {generator entry} $repeaters {
    lassign $entry cells delay_cells area
    puts $stream [format "repeater %s %d %d %.6f" $generator $cells $delay_cells $area]
  }
  foreach step $steps {
    lassign $step name from to change area_before area_after kind
    puts $stream [format "vt %s %s %s %d %.6f %.6f %s" [timer_name $name] $from $to $change \
      $area_before $area_after $kind]
  }
  puts $stream "end"
  close $stream
  file rename -force $table.part $table

  foreach stage $stages names $present {
    set kinds [dict values $names]
    figure "hold_cells_in_[file rootname [file tail $stage]]" [llength [lsearch -all -exact $kinds hold]]
    figure "slew_buffers_in_[file rootname [file tail $stage]]" [llength [lsearch -all -exact $kinds slew]]
  }
  figure hold_cells_in_final [dict size $hold_cells]
  figure hold_slew_buffers [dict size $slew_buffers]
  set later [llength [lsearch -all [dict values $first_of] -]]
  figure hold_cells_after_last_stage $later
  figure flavour_steps_after_route [llength $steps]
}
