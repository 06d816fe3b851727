# Launching registers of shift-mode hold misses, for the threshold-voltage ECO
#
# eco_vt.tcl times func alone, so this session finds the registers that
# launch a shift-mode hold path under NIU_ECO_VT_HOLD_MARGIN at the typical
# and fast corners, on the same extraction, and lists one line a step
# slower. eco_vt.tcl then takes each step, unless func setup objects.
# r10's final database missed shift hold at FF by 4.5 ps on an aclk-to-fclk
# crossing whose logic was RVT already.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_vt.spef
}

# ICGs held open in shift, as flow/final_shift_report.tcl does
set held [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set_case_analysis 0 $held
set ::clock_tree_built 1
read_sdc $::env(NIU_SDC_SHIFT)

set margin [expr { [info exists ::env(NIU_ECO_VT_HOLD_MARGIN)] ? $::env(NIU_ECO_VT_HOLD_MARGIN) : 2 }]
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

# Rounds of one step slower on each launching register, as eco_vt.tcl will
# do, so that the next launcher into an endpoint shows once the worst is
# slowed: r10 slowed request_entry[1518], and request_entry[418] then missed
# into the same pin by 1.7 ps. The timer gives one path an endpoint even
# with -endpoint_path_count.
set steps {}
for { set round 0 } { $round < 6 } { incr round } {
  set registers [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 5000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      puts [format "NIU eco vt shift: round %d %s %s %.2f %s" $round $corner [get_full_name $start] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      if { [get_property $start is_port] } {
        continue
      }
      set inst [[sta::sta_to_db_pin $start] getInst]
      if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
        dict set registers [$inst getName] $inst
      }
    }
  }
  set changed 0
  dict for {name inst} $registers {
    set master [[$inst getMaster] getName]
    foreach { from to } $slower {
      if { [string match "*$from" $master] } {
        set target [string range $master 0 end-[string length $from]]$to
        if { [[ord::get_db] findMaster $target] != "NULL" } {
          replace_cell $name $target
          lappend steps $name
          incr changed
        }
        break
      }
    }
  }
  if { $changed == 0 } {
    break
  }
}

set stream [open $::env(RESULTS_DIR)/5_5_eco_vt_shift.txt w]
foreach name $steps {
  puts $stream $name
}
close $stream
puts "NIU eco vt shift: [llength $steps] steps on launching registers under $margin ps, [llength [lsort -unique $steps]] registers"
