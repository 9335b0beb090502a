source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE WITH ITS EXTRACTION
# The SDC is read after the SPEF, as in sign-off's timing session. Port
# budgets count from the register nearest the mean clock arrival, which
# at_mean_arrival picks while the SDC is read. With the SDC read first, it
# picked a register 21 ps earlier than sign-off on the ECO route of f2c5438,
# and the enable of an ingress clock gate passed the stage check at +9.4 ps
# and failed sign-off at -11.7 ps.
proc load_extracted {odb spef} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $::env(RESULTS_DIR)/$odb
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  uplevel #0 [list source $::env(PROJECT_DIR)/flow/eco_timing.tcl]
  log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
}
