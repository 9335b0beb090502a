source $::env(PROJECT_DIR)/flow/eco_load.tcl
load_extracted 5_2_route.odb $::env(OBJECTS_DIR)/5_4_eco_before.spef
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Sorted terminals of a net, to find nets whose pins changed
proc net_terminals {net} {
  set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $names
}

# TIMING BEFORE
# The routed database's parasitics come from eco_extract.tcl. Extracting here
# would reorder every wire before the database is written, and the router
# then counted about two million markers on the reordered wires of unchanged
# nets within 30% of its first pass.
set before [timing_figures]
report_figures before $before
report_paths

# STARTING STATE
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set terminals {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set terminals [$net getName] [net_terminals $net]
}

# REPAIR
# Unchanged nets keep their extracted parasitics, and each net that a repair
# changes is estimated from its placement. repair_timing itself switches to
# estimates from the global route while every net still has wires, and buffer
# trees built from this database's guides stop with RSZ-0074, so the source
# is set again before each repair.
proc repair_on_placement_estimates {command args} {
  est::set_parasitics_src placement
  log_cmd $command {*}$args
}

# The global route is loaded from the guides and follows every change from
# here to legalization.
if {![grt::have_routes]} {
  utl::error FLW 708 "eco.tcl: 5_2_route.odb has no global route guides"
}
global_route -start_incremental

# CLOCK STEPS
set clock_buffer_tag eco
source $::env(PROJECT_DIR)/flow/clock_steps.tcl

# LEAF BUFFERS AWAY FROM THEIR REGISTERS
# Legalization can leave a leaf buffer beside its dummy load, 30 um or more
# from its registers, whose clock pins then break the 60 ps slew limit. The
# slew on such a net comes from its wire, so it is nearly the same at every
# corner. A leaf buffer with a register over 55 ps at the slow corner, and
# with no branch of the tree below it, moves to the middle of its registers
# with its dummy loads. Its input net, driven by a larger buffer higher in
# the tree, takes the length instead, and the arrival changes little.
set leaf_slew_limit 55.0
set relocated {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $leaf_slew_limit} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]] || [dict exists $relocated [$leaf getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  set branches 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set instance [$iterm getInst]
    set master [$instance getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
      continue
    }
    # Dummy loads have no output net; anything else is a branch of the tree.
    set driving 0
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {$driving} {
      incr branches
    } else {
      lappend dummies $instance
    }
  }
  if {$count == 0 || $branches > 0} continue
  foreach instance [concat [list $leaf] $dummies] {
    $instance setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set relocated [$instance getName] $instance
  }
}
utl::info FLW 714 "eco.tcl: [dict size $relocated] leaf buffers and dummy loads moved to the middle of their registers"

# Slew, capacitance and fanout
# The route that follows moves every wire. On the route of 495a8d5 a select
# net at 307 ps (4% under the 320 ps limit) read 330 ps at FF once the whole
# design was routed again, so nets within 10% of a limit are repaired too.
set eco_slew_margin 10
set eco_cap_margin 10
repair_on_placement_estimates repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose

# Setup, by threshold and size swaps first. The route of the whole design
# that follows took 0.7 ps from the repaired estimate on the route of
# 495a8d5, and sign-off 0.4 ps more, so setup is repaired to a margin.
set eco_setup_margin 5
repair_on_placement_estimates repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap,sizeup,swap -skip_gate_cloning -skip_buffering -verbose
repair_on_placement_estimates repair_timing -setup -setup_margin $eco_setup_margin -verbose

# Hold
repair_on_placement_estimates repair_timing -hold -hold_margin 5 -verbose
report_figures repair [timing_figures]

# CHANGED CELLS
set added {}
set resized {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized $inst
    if {[regsub {_(R|L|SL)$} [dict get $masters $name] {}] eq [regsub {_(R|L|SL)$} $master {}]} {
      incr swapped
    }
  }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]
utl::info FLW 702 "eco.tcl: [llength $added] cells added, [llength $resized] resized ($swapped threshold swaps), $removed removed"

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[dict exists $relocated $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [concat $added $resized] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
utl::info FLW 703 "eco.tcl: $moved resized cells moved by legalization"

# WIRES
# Nets of new and resized cells and nets whose pins changed lose their wires.
# The incremental global route has already removed those it rerouted.
set changed_nets {}
foreach inst [concat $added $resized [dict values $relocated]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $terminals $name] || [dict get $terminals $name] ne [net_terminals $net]} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 704 "eco.tcl: [dict size $changed_nets] nets changed, $destroyed of them still had wires"

# RESULT
# The extraction stays out of the database.
foreach net [$block getNets] {
  $net destroyParasitics
}
write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb

set changes [dict create added [llength $added] resized [llength $resized] threshold_swaps $swapped \
  removed $removed moved $moved relocated [dict size $relocated] nets [dict size $changed_nets]]
set figures [open $::env(OBJECTS_DIR)/5_4_eco_figures.tcl w]
puts $figures [list set before $before]
puts $figures [list set changes $changes]
close $figures
