# Launching registers of shift-mode hold misses, for the threshold-voltage ECO
#
# eco_vt.tcl times func alone, so this session finds the registers that
# launch a shift-mode hold path under NIU_ECO_VT_HOLD_MARGIN at the typical
# and fast corners, on the same extraction. eco_vt.tcl then makes each one
# step slower, as it does the launching registers of its own hold misses.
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
set registers [dict create]
foreach corner $::env(CORNERS) {
  # Every launching register of an endpoint counts, not only its worst: r10
  # made request_entry[1518] slower, and request_entry[418] then missed into
  # the same pin by 1.7 ps.
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                  -group_path_count 5000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set line [format "%s %s %.2f %s" $corner [get_full_name $start] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    puts "NIU eco vt shift: $line"
    if { [get_property $start is_port] } {
      continue
    }
    dict set registers [[[sta::sta_to_db_pin $start] getInst] getName] 1
  }
}

set stream [open $::env(RESULTS_DIR)/5_5_eco_vt_shift.txt w]
foreach name [dict keys $registers] {
  puts $stream $name
}
close $stream
puts "NIU eco vt shift: [dict size $registers] launching registers under $margin ps"
