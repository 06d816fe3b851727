# Macro clocks, test clock trunk, clock rule and repair after the tree (POST_CTS_TCL)
source $::env(NIU_FLOW)/cts_util.tcl

set_wire_rc -clock -layer $::env(NIU_CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(NIU_FLOW)/cts_macro_taps.tcl
source $::env(NIU_FLOW)/cts_test_trunk.tcl

# clock rule
# Nets that clock registers keep the default rule, for pin access. The others
# get twice the spacing at the layer's own width: M4 to M7 allow only
# widths from their width tables (0.024, 0.12 um on M4 and M5; 0.032, 0.16 um
# on M6 and M7), and a doubled width there broke RECTONLY wherever a wire met
# a via (r06: 1,803 such misses on M4 after two detailed-route passes).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name $::env(NIU_CLOCK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacings $layer_name [ord::dbu_to_microns [expr { 2 * [$layer getSpacing] }]]
}
create_ndr -name NIU_CLOCK_1W2S -width $widths -spacing $spacings
set rule [[ord::get_db_block] findNonDefaultRule NIU_CLOCK_1W2S]
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" && ![niu_clocks_registers $net] } {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
puts "NIU clock rule: NIU_CLOCK_1W2S on $ruled clock nets"

# timing repair
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival. SDC_FILE is unset by now.
set ::clock_tree_built 1
source $::env(NIU_FLOW_SDC)
estimate_parasitics -placement

# scan chains ordered by leaf
# The databases on either side of the new order are kept for the judgment
# of chain-link hold before repair (make chain-hold).
write_db $::env(RESULTS_DIR)/4_1_cts_trees.odb
source $::env(NIU_FLOW)/scan_restitch.tcl
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_cts_ordered.odb

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::niu_stage cts
source $::env(NIU_FLOW)/stage_report.tcl
