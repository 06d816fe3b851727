# Macro clock leaves at their pin channels, ahead of the ECO at global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_orfs.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(NIU_FLOW)/route_prepare.tcl
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
source $::env(NIU_FLOW)/eco_util.tcl
source $::env(NIU_FLOW)/cts_util.tcl

estimate_parasitics -global_routing
set report_lines [niu_eco_slack "before leaves"]

source $::env(NIU_FLOW)/eco_macro_leaves.tcl
set report_lines [concat $report_lines [niu_eco_slack "macro leaves"]]

set report [open $::env(REPORTS_DIR)/niu_eco_leaves.txt w]
foreach line $report_lines {
  puts $report $line
}
close $report
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_leaves.odb
