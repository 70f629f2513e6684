# =====================================================================
# eco_extract.tcl    Parasitics of the routed block for the ECO
# =====================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_2_route.odb

# Extraction removes the router's patches from the wires it reads, so it
# runs in a session of its own that saves no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
