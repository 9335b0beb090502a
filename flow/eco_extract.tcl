source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# PARASITICS
# Extraction reorders every wire of the database it runs on, so it runs here,
# where nothing is written back, and the repair session reads the SPEF.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
