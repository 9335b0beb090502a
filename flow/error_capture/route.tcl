# Route the free nets of a frozen database. Every other net is special
# wiring here, so global and detailed routing see only the free nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EC_ROUTE_INPUT) 6_final.sdc
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set free 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr free
  }
}
utl::info FLW 720 "route.tcl: $free nets to route"

# The frozen wires already take their tracks, so no layer is derated, and
# the little overflow left among them goes to the detailed router.
log_cmd global_route -guide_file $::env(OBJECTS_DIR)/ec_route.guide -congestion_iterations 2 -allow_congestion -verbose

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
# A first round stops early, and its markers name the frozen nets that block
# the changed ones (blockers.py).
if {[info exists ::env(EC_ROUTE_END_ITER)] && $::env(EC_ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(EC_ROUTE_END_ITER)
}
# Pin access comes from the database: the router cannot write access points
# for pins on special nets (it stops in updateDbAccessPoints).
log_cmd detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/$::env(EC_ROUTE_DRC) -drc_report_iter_step 1 -verbose 1 {*}$route_args
set markers [drt::detailed_route_num_drvs]
utl::info FLW 721 "route.tcl: $markers router markers"

write_db $::env(RESULTS_DIR)/$::env(EC_ROUTE_OUTPUT)
set figures [open $::env(OBJECTS_DIR)/ec_route_figures.tcl w]
puts $figures [list set free_nets $free]
puts $figures [list set markers $markers]
close $figures
