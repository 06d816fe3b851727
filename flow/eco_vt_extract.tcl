# Extraction of the routed database for the threshold-voltage ECO (make eco-vt)
# extract_parasitics takes the detailed router's patches out of the database,
# so it runs in a session of its own that writes no database. r08's VT ECO
# extracted in the session that wrote its result, and sign-off then found
# 20,466 M2 minimum-area misses, 25 M2 shapes missing from the GDS and
# 15,227 V1 enclosure markers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_vt.spef
file delete $::env(DESIGN_NAME).totCap
