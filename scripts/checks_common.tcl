# Output, settings and netlist queries shared by the NIU's own checks

set ::check_root [file normalize [file join [file dirname [info script]] ..]]
set ::check_misses {}

proc figure { name value } {
  puts "FIGURE $name $value"
}

proc note { text } {
  puts "NOTE $text"
}

proc miss { text } {
  lappend ::check_misses $text
}

# Runs a check's body at global level and ends the session. A Tcl error
# anywhere in the body is a failure, never a skip.
proc run_check { name body } {
  if { [catch { uplevel #0 $body } message] } {
    puts "FAIL $name: [join [concat $::check_misses [list $message]] {; }]"
    exit 1
  }
  if { $::check_misses != {} } {
    puts "FAIL $name: [join $::check_misses {; }]"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_database { path } {
  if { ![file isfile $path] } {
    error "no database $path"
  }
  read_db $path
  return [ord::get_db_block]
}

# A variable as the flow resolves it from flow/config.mk and the platform.
proc flow_setting { name } {
  set output [exec make --no-print-directory -C [required_env FLOW_HOME] \
    DESIGN_CONFIG=$::check_root/flow/config.mk print-$name 2>@1]
  foreach line [split $output \n] {
    if { [regexp "^$name: ?(.*)\$" $line -> value] } {
      return [string trim $value]
    }
  }
  error "the flow prints no $name"
}

# Liberty of one corner, the macro's view with it
proc read_corner_liberty { corner } {
  switch $corner {
    slow { set libraries [flow_setting WC_NLDM_LIB_FILES] }
    typical { set libraries [flow_setting TC_NLDM_LIB_FILES] }
    fast { set libraries [flow_setting BC_NLDM_LIB_FILES] }
    default { error "CHECK_CORNER is slow, typical or fast, not $corner" }
  }
  foreach library [concat $libraries [flow_setting ADDITIONAL_LIBS]] {
    read_liberty $library
  }
}

# Extracted parasitics of the final database; returns the wires' label
proc read_extraction { spef } {
  if { ![file isfile $spef] } {
    error "no SPEF $spef"
  }
  read_spef $spef
  return "extracted ([file tail $spef])"
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc master_area { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# macro, tap, fill, decap or standard
proc cell_class { master } {
  set name [$master getName]
  set type [$master getType]
  if { [$master isBlock] } {
    return macro
  }
  if { $type == "CORE_WELLTAP" } {
    return tap
  }
  if { [string match DECAP* $name] } {
    return decap
  }
  if { $type == "CORE_SPACER" || [$master isFiller] } {
    return fill
  }
  if { [string match CORE* $type] } {
    return standard
  }
  error "$name is of class $type, which no check expects"
}

# Module (wrapper) name of an instance, without the frontend's $TOP.PATH suffix
proc module_of { inst } {
  set module [$inst getModule]
  if { $module == "NULL" } {
    return ""
  }
  return [lindex [split [$module getName] \$] 0]
}

proc module_instance_of { inst } {
  set module [$inst getModule]
  if { $module == "NULL" || [$module getModInst] == "NULL" } {
    return ""
  }
  return [[$module getModInst] getHierarchicalName]
}

proc signal_iterms { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    if { [$iterm getIoType] == $direction } {
      lappend found $iterm
    }
  }
  return $found
}

# A buffer or an inverter: one signal input, one output, no clock pin.
proc is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 0
  }
  set inputs [signal_iterms $inst INPUT]
  if { [llength $inputs] != 1 || [llength [signal_iterms $inst OUTPUT]] != 1 } {
    return 0
  }
  return [expr { [[[lindex $inputs 0] getMTerm] getSigType] != "CLOCK" }]
}

# Loads of a net, through buffers and inverters: instance pins and output ports.
proc net_sinks { net } {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while { $pending != {} } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_repeater $inst] } {
        lappend pending [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

# Source of a net, back through buffers and inverters: an output pin or an
# input port. Returns NULL for an undriven net.
proc net_source { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return $bterm
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
      return $driver
    }
    set net [[lindex [signal_iterms [$driver getInst] INPUT] 0] getNet]
  }
  return "NULL"
}

proc object_name { object } {
  if { [string match *dbBTerm* $object] } {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Clock trees
# Each tree starts at an niu_clock_mux. A tree is named after the clock port
# that only its own mux sees (fclk, aclk, rclk). The test clock and test_mode
# reach all three muxes, so they name none.
proc find_clock_trees { block } {
  set ports_of [dict create]
  foreach inst [$block getInsts] {
    if { [module_of $inst] != "niu_clock_mux" } {
      continue
    }
    set mux [module_instance_of $inst]
    foreach iterm [signal_iterms $inst INPUT] {
      set source [net_source [$iterm getNet]]
      if { [string match *dbBTerm* $source] } {
        dict lappend ports_of $mux [$source getName]
      }
    }
  }
  if { [dict size $ports_of] == 0 } {
    error "no niu_clock_mux in the database"
  }
  set seen_by [dict create]
  dict for {mux ports} $ports_of {
    foreach port [lsort -unique $ports] {
      dict incr seen_by $port
    }
  }
  set ::clock_tree_names [dict create]
  dict for {mux ports} $ports_of {
    set own {}
    foreach port [lsort -unique $ports] {
      if { [dict get $seen_by $port] == 1 } {
        lappend own $port
      }
    }
    if { [llength $own] != 1 } {
      error "clock mux $mux has no single clock port of its own (ports: [lsort -unique $ports])"
    }
    dict set ::clock_tree_names $mux [lindex $own 0]
  }
  set ::clock_tree_of_net [dict create]
  return [dict values $::clock_tree_names]
}

proc clock_pin { inst } {
  foreach iterm [signal_iterms $inst INPUT] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return $iterm
    }
  }
  return "NULL"
}

# Tree of a clock pin, walked back through buffers, inverters and clock gates
# to a mux. Call find_clock_trees first.
proc clock_tree_of { iterm } {
  set net [$iterm getNet]
  set walked {}
  set tree ""
  while { $tree == "" } {
    if { $net == "NULL" } {
      error "[object_name $iterm] has no clock"
    }
    if { [dict exists $::clock_tree_of_net [$net getName]] } {
      set tree [dict get $::clock_tree_of_net [$net getName]]
      break
    }
    lappend walked [$net getName]
    set source [net_source $net]
    if { $source == "NULL" || [string match *dbBTerm* $source] } {
      error "the clock of [object_name $iterm] comes from [expr { $source == "NULL" ? "nothing" : [$source getName] }], not from a clock mux"
    }
    set driver [$source getInst]
    if { [module_of $driver] == "niu_clock_mux" } {
      set tree [dict get $::clock_tree_names [module_instance_of $driver]]
    } elseif { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[clock_pin $driver] getNet]
    } else {
      error "the clock of [object_name $iterm] passes [$driver getName] ([[$driver getMaster] getName])"
    }
  }
  foreach name $walked {
    dict set ::clock_tree_of_net $name $tree
  }
  return $tree
}
