proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

# INPUTS
foreach name {ODB_FILE SDC_FILE LIB_FILES CORNER_NAME} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set spef ""
if {[info exists ::env(SPEF_FILE)]} {
  set spef [string trim $::env(SPEF_FILE)]
}
foreach file [list $::env(ODB_FILE) $::env(SDC_FILE) {*}$::env(LIB_FILES) {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$spef eq "" && ![info exists ::env(FLOW_HOME)]} {
  fail "neither SPEF_FILE nor FLOW_HOME is set, so there are no parasitics"
}
set corner $::env(CORNER_NAME)

# DESIGN
# One corner per session, because OpenSTA mixes the latencies of several.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
  fail "cannot read $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$::env(ODB_FILE) holds no placed design"
}

# CONSTRAINTS
# The SDC counts port delays from the mean clock arrival only when it is told
# that a tree exists. Without one the tree check below fails.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info commands mean_clock_arrival] eq ""} {
  fail "$::env(SDC_FILE) does not source /opt/signoff/sdc.tcl, so the mean clock arrival is unknown"
}

# PARASITICS
# Parasitics are loaded after the SDC. The other order crashed OpenSTA in read_sdc.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# REGISTERS
set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    continue
  }
  dict set register_clock_pin [get_full_name $instance] $pin
}

# PORT REGISTERS
# Paths under set_max_delay (reset pins and clock crossings) ignore clock
# latency and carry no port budget, so they are left out.
set port_registers {}
set input_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach end $input_ends {
  if {[$end is_path_delay] || ![$end is_check]} {
    continue
  }
  set instance [get_full_name [[$end pin] instance]]
  if {[dict exists $register_clock_pin $instance]} {
    dict set port_registers $instance input 1
  }
}
set output_ends [find_timing_paths -to [all_outputs] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]
foreach end $output_ends {
  if {[$end is_path_delay]} {
    continue
  }
  foreach pin [[$end path] pins] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_clock_pin $instance]} {
      dict set port_registers $instance output 1
      break
    }
  }
}

# Buffers and inverters between the clock port and a clock pin, through clock
# gates. Zero means that the pin hangs on the port net itself, and -1 that the
# trace stopped at some other cell.
proc tree_depth {pin} {
  global depth_of_net
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[info exists depth_of_net($key)]} {
    return $depth_of_net($key)
  }
  set depth -1
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
    set depth 0
  } else {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set instance [$driver instance]
      set cell [get_lib_cells -of_objects $instance]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set upstream [tree_depth [get_pins -of_objects $instance -filter "direction == input"]]
        set depth [expr {$upstream < 0 ? -1 : $upstream + 1}]
      } elseif {[llength [set gate_clock [get_pins -quiet [get_full_name $instance]/CLK]]]} {
        set depth [tree_depth $gate_clock]
      }
    }
  }
  set depth_of_net($key) $depth
  return $depth
}

# Arrival of the rising edge at a clock pin, midway between early and late as
# mean_clock_arrival takes it, counted from the source edge, in seconds.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  set edge [expr {[[$late start_path] edge] eq "^" ? "rise" : "fall"}]
  return [expr {([$late arrival] + [$early arrival]) / 2 - [$clock time $edge]}]
}

# ARRIVALS
puts "clock report at the $corner corner, parasitics $parasitics"
puts [format "%-6s %7s %6s %6s %7s %7s %7s %6s %8s %8s  %s" \
  clock period ports depth min mean max skew all_mean distance "farthest port register"]
set failures {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set period [$clock period]

  set all_count 0
  set from_inputs 0
  set to_outputs 0
  set times {}
  set depths {}
  set unclocked {}
  dict for {instance pin} $register_clock_pin {
    if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    incr all_count
    if {![dict exists $port_registers $instance]} {
      continue
    }
    incr from_inputs [dict exists $port_registers $instance input]
    incr to_outputs [dict exists $port_registers $instance output]
    set time [arrival $pin $clock]
    if {$time eq ""} {
      lappend unclocked $instance
      continue
    }
    dict set times $instance $time
    lappend depths [tree_depth $pin]
  }
  set count [dict size $times]
  if {$count == 0} {
    puts [format "%-6s %7.1f %6d" $name [expr {$period * 1e12}] 0]
    lappend failures "no port register of $name found"
    continue
  }
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] port registers of $name have no clock arrival, first [lindex $unclocked 0]"
  }

  set values [dict values $times]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set port_mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set mean [sta::time_ui_sta [mean_clock_arrival $name]]
  set distance 0.0
  set farthest ""
  dict for {instance time} $times {
    if {abs($time - $mean) >= $distance} {
      set distance [expr {abs($time - $mean)}]
      set farthest $instance
    }
  }
  set shallowest [tcl::mathfunc::min {*}$depths]
  set deepest [tcl::mathfunc::max {*}$depths]
  puts [format "%-6s %7.1f %6d %6s %7.1f %7.1f %7.1f %6.1f %8.1f %8.1f  %s" \
    $name [expr {$period * 1e12}] $count "$shallowest-$deepest" \
    [expr {$earliest * 1e12}] [expr {$port_mean * 1e12}] [expr {$latest * 1e12}] \
    [expr {($latest - $earliest) * 1e12}] [expr {$mean * 1e12}] [expr {$distance * 1e12}] $farthest]
  puts "  $name: $from_inputs port registers load from inputs, $to_outputs drive outputs, $all_count registers in all"

  if {$shallowest < 0} {
    lappend failures "a port register of $name has a clock pin that is not traced back to the clock port"
  } elseif {$shallowest == 0} {
    lappend failures "no clock tree on $name: port registers are clocked straight from the port"
  }
}
# Sign-off judges the distance from the mean (its clocks check), so this
# report only records it.
puts "Times are in ps. Distance is the largest gap between a port register's arrival and all_mean, the\
  mean arrival over all registers of its clock. Depth counts the buffers and inverters from the clock port."

# VERDICT
foreach failure $failures {
  puts "FAIL clock report at $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock report at $corner"
