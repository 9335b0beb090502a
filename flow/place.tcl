source $::env(PROJECT_DIR)/flow/fill.tcl
source $::env(PROJECT_DIR)/flow/scan.tcl

# SUPPLIES
# Port buffers and the placer's repair buffers are new since the grid was
# built, so their supply pins are joined here.
global_connect
