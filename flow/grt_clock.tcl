# CLOCK CHANGES AFTER GLOBAL ROUTING
# The register-file clock gates take a larger size, and the clock steps of
# clock_steps.tcl balance the port registers, on the database of the flow's
# global route (5_1_grt_stock.odb). The changes are legalized and routed here,
# and the repair of grt_repair.tcl reads them in a session of its own: in one
# session with them, repair_design stopped on the estimate's state (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_stock.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/eco_timing.tcl
set block [ord::get_db_block]

# REGISTER-FILE CLOCK GATES
# Placement (place.tcl) makes every register-file clock gate an ICGx4, since
# an ICGx1 drives the macro's clock pin with a slew of 392 ps at SS against
# the Liberty limit of 320 ps (24 pins of the sign-off run of commit f0e693b).
# A database placed before that rule gets its gates sized here; on one placed
# after it the step finds none. The gates are in DONT_USE_CELLS, so repair
# never sizes them.
proc upsize_macro_gates {} {
  global block
  set macro_gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[string match ICGx1_* [[$gate getMaster] getName]]} {
          replace_cell [$gate getName] ICGx4_ASAP7_75t_R
          incr macro_gates
        }
      }
    }
  }
  utl::info FLW 720 "grt_clock.tcl: $macro_gates register-file clock gates from ICGx1 to ICGx4"
}

proc fresh_figures {label} {
  log_cmd estimate_parasitics -global_routing
  set figures [timing_figures]
  report_figures $label $figures
  return $figures
}

proc legalize {label} {
  log_cmd detailed_placement
  check_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
}

set before [fresh_figures before]
global_route -start_incremental
upsize_macro_gates
set clock_buffer_tag grt
source $::env(PROJECT_DIR)/flow/clock_steps.tcl
legalize clock
set after [fresh_figures clock]

global_connect
write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(GRT_CLOCK_OUT)] ? $::env(GRT_CLOCK_OUT) : "5_1_grt_clock.odb"}]
