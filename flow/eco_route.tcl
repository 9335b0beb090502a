source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_1_grt.sdc
set block [ord::get_db_block]

# OLD WIRES
# By default every signal wire is removed and the whole design is routed
# again within the incremental global route's guides, as the first detailed
# route was. With ECO_INCREMENTAL_NETS set to N, up to N changed nets are
# routed with the other wires kept. On this block that mode has not finished:
# its route stopped on pins of unchanged nets without an access point in the
# window being routed (DRT-1231, below), once in the first pass and once in
# the third after the first such net had lost its wire, and earlier routes of
# that kind, which read wires that an extraction had reordered, ran away to
# about two million markers at 42 GB. eco_check.tcl fails on any marker that
# either way leaves.
source $::env(OBJECTS_DIR)/5_4_eco_figures.tcl
set incremental_limit [expr {[info exists ::env(ECO_INCREMENTAL_NETS)] ? $::env(ECO_INCREMENTAL_NETS) : 0}]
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

# PINS WITHOUT ACCESS
# With wires kept, the router can stop in any pass with DRT-1231 (a pin
# without an access point) on a net that the repair did not touch. As read
# in the router's source, a pass takes the pins of a kept wire from the
# wire's ends in the window being routed, and stops when none of such a
# pin's access points lies in that window. The net of such a pin loses its
# wire too and the route starts again, up to ECO_ACCESS_RETRIES times (10).
# Any other error, or a DRT-1231 whose pin is not found, stops the stage.
set access_retries [expr {[info exists ::env(ECO_ACCESS_RETRIES)] ? $::env(ECO_ACCESS_RETRIES) : 10}]
set access_nets {}
set attempt_log $::env(OBJECTS_DIR)/5_4_eco_route_attempt.log
while 1 {
  file delete -force $attempt_log
  set route_cmd [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 {*}$route_args]
  utl::info FLW 716 "eco_route.tcl: $route_cmd"
  if {![catch {tee -file $attempt_log $route_cmd} error_code]} break
  if {$error_code ne "DRT-1231" || [llength $access_nets] >= $access_retries} {
    error "eco_route.tcl: detailed_route stopped with $error_code after [llength $access_nets] nets without pin access lost their wires"
  }
  set stream [open $attempt_log]
  set text [read $stream]
  close $stream
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error "eco_route.tcl: DRT-1231 without a pin name in $attempt_log"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route.tcl: instance of pin $pin_name not found"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "eco_route.tcl: pin $pin_name has no net with a wire to remove"
  }
  set net [$iterm getNet]
  odb::dbWire_destroy [$net getWire]
  lappend access_nets [$net getName]
  utl::info FLW 715 "eco_route.tcl: pin $pin_name without access point; wire of [$net getName] removed, route started again"
}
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
puts $figures [list set access_nets [llength $access_nets]]
close $figures
