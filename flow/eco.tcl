source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/eco_timing.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Sorted terminals of a net, to find nets whose pins changed
proc net_terminals {net} {
  set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $names
}

# TIMING BEFORE
annotate_parasitics $::env(OBJECTS_DIR)/5_4_eco_before.spef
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

# CLOCK OUTLIERS
# The tree builder hangs a few registers of the ingress queues' gated trees on
# leaves up to 130 um away, where the register sits beside its readers. Their
# clock pins then break the slew limit and come up to 100 ps late, which the
# port skew limit does not allow. Sinks more than 40 um from their driver are
# grouped within 20 um of each other, and each group gets a buffer of its own
# among its registers. The new nets are routed with the other changed nets.
set outlier_distance [expr {40 * [$block getDbUnitsPerMicron]}]
set group_distance [expr {20 * [$block getDbUnitsPerMicron]}]
set clock_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0]
set outlier_groups 0
set outlier_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $outlier_distance} continue
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $group_distance} {
        lappend members $iterm
        set count [llength $members]
        set group_x [expr {$group_x + ($x - $group_x) / $count}]
        set group_y [expr {$group_y + ($y - $group_y) / $count}]
        lset groups $index [list $group_x $group_y $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group group_x group_y members
    set buffer_name clkbuf_outlier_$outlier_groups
    set net_name clknet_outlier_$outlier_groups
    make_instance $buffer_name $clock_buffer
    odb::dbNet_create $block $net_name
    connect_pin [$net getName] $buffer_name/A
    connect_pin $net_name $buffer_name/Y
    foreach iterm $members {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      disconnect_pin [$net getName] $pin
      connect_pin $net_name $pin
    }
    [$block findNet $net_name] setSigType CLOCK
    set buffer [$block findInst $buffer_name]
    $buffer setLocation [expr {int($group_x)}] [expr {int($group_y)}]
    $buffer setPlacementStatus PLACED
    incr outlier_groups
    incr outlier_sinks [llength $members]
  }
}
utl::info FLW 709 "eco.tcl: $outlier_sinks clock sinks far from their drivers moved to $outlier_groups new buffers"

# Slew, capacitance and fanout
repair_on_placement_estimates repair_design -verbose

# Setup, by threshold and size swaps first
repair_on_placement_estimates repair_timing -setup -sequence vt_swap,sizeup,swap -skip_gate_cloning -skip_buffering -verbose
repair_on_placement_estimates repair_timing -setup -verbose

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
foreach inst [concat $added $resized] {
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
  removed $removed moved $moved nets [dict size $changed_nets]]
set figures [open $::env(OBJECTS_DIR)/5_4_eco_figures.tcl w]
puts $figures [list set before $before]
puts $figures [list set changes $changes]
close $figures
