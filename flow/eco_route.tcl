source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_1_grt.sdc
set block [ord::get_db_block]

# OLD WIRES
# Up to ECO_INCREMENTAL_NETS changed nets (500) only those are routed, and the
# other wires stay, though track assignment still takes every guide and each
# pass covers the whole block. Above that every signal wire is removed and
# the whole design is routed again within the incremental global route's
# guides. The earlier incremental routes, which ran away to about two million
# markers at 42 GB, read wires that the repair session's extraction had
# reordered; eco_extract.tcl now leaves them as routed. eco_check.tcl fails
# on any marker that either way leaves.
source $::env(OBJECTS_DIR)/5_4_eco_figures.tcl
set incremental_limit [expr {[info exists ::env(ECO_INCREMENTAL_NETS)] ? $::env(ECO_INCREMENTAL_NETS) : 500}]
set changed_nets [dict get $changes nets]
if {$changed_nets <= $incremental_limit} {
  utl::info FLW 713 "eco_route.tcl: $changed_nets changed nets, routed with the other wires kept"
} else {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 706 "eco_route.tcl: $changed_nets changed nets, over $incremental_limit, so the wires of all $destroyed routed nets are removed"
}

# DETAILED ROUTING
# Arguments as in the flow's detailed route.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 {*}$route_args
set markers [drt::detailed_route_num_drvs]
utl::info FLW 705 "eco_route.tcl: $markers router markers"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
set figures [open $::env(OBJECTS_DIR)/5_4_eco_figures.tcl a]
puts $figures [list set markers $markers]
puts $figures [list set floating $floating]
close $figures
