# Extraction of the routed database for the routed ECO (make eco-route)
# In a session of its own, as for the VT ECO (eco_vt_extract.tcl), since
# extract_parasitics drops the router's patches. NIU_EXTRACT_DB names the
# database and NIU_EXTRACT_SPEF the extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NIU_EXTRACT_DB) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(NIU_EXTRACT_SPEF)
file delete $::env(DESIGN_NAME).totCap
