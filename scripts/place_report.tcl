source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement

# TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1

# CELLS
report_design_area
report_cell_usage -verbose

# CONGESTION
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -verbose
