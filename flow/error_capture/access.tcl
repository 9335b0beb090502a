# Pin access of every cell, stored in the database before the nets are frozen,
# since the router cannot write access points for pins on special nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EC_ACCESS_INPUT) 6_final.sdc
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
write_db $::env(RESULTS_DIR)/$::env(EC_ACCESS_OUTPUT)
