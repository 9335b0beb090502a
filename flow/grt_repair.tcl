# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair after global routing (5_1_grt_stock.odb) reports its
# last setup slack before hold repair, legalization and the incremental route
# that follow it. Read again in a session of its own, the database of the
# earlier route showed -114 ps of setup where that report gave +0.2, on
# register-file write data whose paths had gained hold buffers and a
# legalized buffer driving 69 fF, and the detailed route then read -177 ps.
# This stage reads the database with the clock changes of grt_clock.tcl,
# starts from a fresh estimate, repairs slew with a margin, setup with a
# margin for the detailed route, and hold, and judges the result on a fresh
# estimate again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(GRT_REPAIR_IN)] ? $::env(GRT_REPAIR_IN) : "5_1_grt_clock.odb"}] 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/eco_timing.tcl

# Margins. The route read 44 to 63 ps worse than the global-route estimate on
# the worst write-data paths, and 766 slew misses against 105. In a trial on
# the earlier route's database, setup repaired to 20 ps read 2.6 ps on a fresh
# estimate after legalization, and hold lost about 6 ps to the route.
set setup_margin 60
set setup_margin_last 40
set slew_margin 25
set cap_margin 10
set hold_margin 10
set hold_margin_last 10
set block [ord::get_db_block]

proc fresh_figures {label} {
  log_cmd estimate_parasitics -global_routing
  set figures [timing_figures]
  report_figures $label $figures
  return $figures
}

# Hold repair reads placement estimates: on global-route parasitics it stopped
# at -51.7 ps after 355 buffers on the earlier route (RSZ-0064), while the same
# repair on placement estimates cleared 883 endpoints of the routed database.
# Hold paths here are set by the clock arrivals, which both estimates share.
proc repair_hold {margin} {
  est::set_parasitics_src placement
  log_cmd repair_timing -hold -hold_margin $margin -verbose
  est::set_parasitics_src global_routing
}

proc legalize {label} {
  log_cmd detailed_placement
  check_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
}

set before [fresh_figures before]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# ROUND 1
global_route -start_incremental
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_hold $hold_margin
legalize repair1
set round1 [fresh_figures round1]

# ROUND 2
# Setup again on the fresh estimate, keeping the hold buffers.
global_route -start_incremental
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
log_cmd repair_timing -setup -setup_margin $setup_margin_last -skip_buffer_removal -repair_tns 100 -verbose
repair_hold $hold_margin_last
legalize repair2
set after [fresh_figures after]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -violators -digits 1

# SUPPLIES
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(GRT_REPAIR_OUT)] ? $::env(GRT_REPAIR_OUT) : "5_1_grt.odb"}]
