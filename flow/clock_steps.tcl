# CLOCK STEPS
# Clock steps shared by the repair after global routing (grt_repair.tcl) and
# the ECO on the routed database (eco.tcl): registers far from their clock
# drivers get buffers of their own, early port registers get a buffer, and
# the clock gates of late port registers move up one level. The caller has
# loaded the design with the flow's constraints and parasitics, set $block,
# and started an incremental global route, which then follows every change.
# New buffers and nets carry $clock_buffer_tag, which names the stage, so that
# a later stage's names do not collide with an earlier one's.
if {![info exists clock_buffer_tag]} {
  utl::error FLW 712 "clock_steps.tcl: clock_buffer_tag is not set"
}

# CLOCK SINK GROUPS
# Sinks of a clock net that lie within 20 um of each other form a group, and
# each group gets a buffer of its own among its sinks. The new nets are routed
# with the other changed nets.
set clock_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0]
set group_distance [expr {20 * [$block getDbUnitsPerMicron]}]
set clock_buffers 0

proc sink_groups {sinks} {
  global group_distance
  set groups {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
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
  return $groups
}

proc buffer_group {net group prefix} {
  global block clock_buffer clock_buffers clock_buffer_tag
  lassign $group group_x group_y members
  set buffer_name ${prefix}_${clock_buffer_tag}_$clock_buffers
  set net_name [string map {clkbuf clknet} $prefix]_${clock_buffer_tag}_$clock_buffers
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
  incr clock_buffers
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# EARLY PORT REGISTERS
# Port budgets count from the mean clock arrival, and a port register must
# lie within 5% of the period of it at every corner. Port registers that come
# more than 40 ps early at some corner get a buffer between their leaf and
# their clock pins, placed after the outliers below. Late ones are only
# reported. Arrivals are read before any clock net changes, while every net
# has its extracted parasitics. The flow's constraints leave scan_en free,
# and the functional mode that sign-off judges holds it, so its paths are
# left out.
set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pin [get_full_name [$pin instance]] 1
}
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$end is_path_delay] && [$end is_check]} {
    set instance [[$end pin] instance]
    dict set port_registers [get_full_name $instance] [[sta::sta_to_db_inst $instance] getName]
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  if {[$end is_path_delay]} continue
  foreach pin [[$end path] pins] {
    if {[dict exists $register_clock_pin [get_full_name [$pin instance]]]} {
      dict set port_registers [get_full_name [$pin instance]] [[sta::sta_to_db_inst [$pin instance]] getName]
      break
    }
  }
}
lassign [::clock_arrival::measure clk] clock_name arrivals means

# First clock gate above a clock pin, through buffers and inverters
proc clock_gate_above {pin} {
  global gate_of_pin
  set found ""
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set instance [$driver instance]
    set cell [get_lib_cells -of_objects $instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set net [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
      continue
    }
    if {[string match ICG* [get_name $cell]]} {
      set found $instance
    }
    break
  }
  dict set gate_of_pin $pin [expr {$found eq "" ? "" : [get_full_name $found]}]
  return $found
}

set early_limit 40e-12
set early_sinks {}
set late_count 0
set late_gates {}
set gate_of_pin {}
dict for {pin corners} $arrivals {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
  clock_gate_above $pin
  set earliest 0.0
  set latest 0.0
  dict for {corner time} $corners {
    set offset [expr {$time - [dict get $means $corner]}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
  }
  if {$earliest < -$early_limit} {
    lappend early_sinks [sta::sta_to_db_pin $pin]
  } elseif {$latest > $early_limit} {
    incr late_count
    set gate [dict get $gate_of_pin $pin]
    if {$gate ne ""} {
      dict set late_gates $gate 1
    }
  }
}

# Late port registers behind a clock gate. The gate moves from its leaf net to
# the net that feeds the leaf buffer, which takes that buffer's delay out of
# its branch, where no port register of the branch then comes over 35 ps
# early at either corner. The mean moves earlier with them, hence the margin.
set retap_gates {}
foreach gate_name [dict keys $late_gates] {
  set gate_clock [get_pins $gate_name/CLK]
  set leaf [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"]
  if {[llength $leaf] != 1} continue
  set leaf_cell [get_lib_cells -of_objects [$leaf instance]]
  if {![get_property $leaf_cell is_buffer]} continue
  set leaf_input [get_pins -of_objects [$leaf instance] -filter "direction == input"]
  set gate_times [dict get [::clock_arrival::at_vertex [lindex [$gate_clock vertices] 0] rise] clk]
  set leaf_times [dict get [::clock_arrival::at_vertex [lindex [$leaf_input vertices] 0] rise] clk]
  set fits 1
  dict for {pin corners} $arrivals {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    if {[dict get $gate_of_pin $pin] ne $gate_name} continue
    dict for {corner time} $corners {
      set saved [expr {[dict get $gate_times $corner] - [dict get $leaf_times $corner]}]
      if {$time - $saved - [dict get $means $corner] < -35e-12} {
        set fits 0
      }
    }
  }
  if {$fits} {
    lappend retap_gates [sta::sta_to_db_inst [$gate_clock instance]]
  }
}

# CLOCK OUTLIERS
# The tree builder hangs a few registers of the gated trees on leaves up to
# 130 um away, where the register sits beside its readers. Their clock pins
# then break the slew limit and come late. Registers more than 40 um from
# their driver get buffers of their own. Port registers, whose arrivals were
# read above and are balanced by the steps around this one, are left out, and
# so are the tree's own buffers and clock gates, whose whole branch a buffer
# would delay.
set outlier_distance [expr {40 * [$block getDbUnitsPerMicron]}]
set outlier_sinks 0
set first_buffer $clock_buffers
set port_instances {}
foreach name [dict values $port_registers] {
  dict set port_instances $name 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $port_instances [$instance getName]]} continue
    set master [$instance getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $outlier_distance} {
      lappend far $iterm
    }
  }
  foreach group [sink_groups $far] {
    buffer_group $net $group clkbuf_outlier
    incr outlier_sinks [llength [lindex $group 2]]
  }
}
utl::info FLW 709 "clock_steps.tcl: $outlier_sinks clock sinks far from their drivers moved to [expr {$clock_buffers - $first_buffer}] new buffers"

# Early port registers, grouped by the net that clocks them now
set first_buffer $clock_buffers
set early_count 0
set early_by_net {}
foreach iterm $early_sinks {
  dict lappend early_by_net [[$iterm getNet] getName] $iterm
}
dict for {net_name sinks} $early_by_net {
  foreach group [sink_groups $sinks] {
    buffer_group [$block findNet $net_name] $group clkbuf_early
    incr early_count [llength [lindex $group 2]]
  }
}

# Late gates onto the net above their leaf buffer
foreach gate $retap_gates {
  set clock_pin [$gate findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  set upper [[[$leaf getInst] findITerm A] getNet]
  set pin "[$gate getName]/CLK"
  disconnect_pin [[$clock_pin getNet] getName] $pin
  connect_pin [$upper getName] $pin
}
utl::info FLW 711 "clock_steps.tcl: [dict size $port_registers] port registers, $early_count over 40 ps early moved to [expr {$clock_buffers - $first_buffer}] new buffers, $late_count over 40 ps late behind [dict size $late_gates] clock gates, [llength $retap_gates] of which moved up one level"
