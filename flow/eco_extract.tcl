source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/eco_timing.tcl

# PARASITICS
# Extraction reorders every wire of the database it runs on, so it runs here,
# where nothing is written back, and the timing sessions read the SPEF.
annotate_parasitics $::env(OBJECTS_DIR)/$::env(ECO_EXTRACT_SPEF)
