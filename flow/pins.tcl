set block [ord::get_db_block]
set core [$block getCoreArea]

# Port names matching each pattern in turn, bus bits in order
proc port_names {patterns} {
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    if {![llength $matches]} {
      utl::error FLW 101 "pins.tcl: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $matches]
  }
  return $found
}

# Tracks of a layer across an edge as {origin count step}
proc track_pattern {edge layer} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {north south}} {
    return [$grid getGridPatternX 0]
  }
  return [$grid getGridPatternY 0]
}

# Free track of a layer nearest to a coordinate, keeping one track clear on
# either side of every pin already on that edge and layer. Hooks run inside a
# procedure, so the claimed tracks live in ::used.
proc free_track {edge layer target} {
  global used
  lassign [track_pattern $edge $layer] origin count step
  set nearest [expr {round(double($target - $origin) / $step)}]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach index [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
      if {$index < 0 || $index >= $count} continue
      if {[info exists used($edge,$layer,[expr {$index - 1}])]} continue
      if {[info exists used($edge,$layer,$index)]} continue
      if {[info exists used($edge,$layer,[expr {$index + 1}])]} continue
      set used($edge,$layer,$index) 1
      return [expr {$origin + $index * $step}]
    }
  }
  utl::error FLW 102 "pins.tcl: no free $layer track on the $edge edge near $target"
}

proc put_pin {name edge layer position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    north { set location [list [expr {$position / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] }
    south { set location [list [expr {$position / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] }
    west  { set location [list [expr {[$die xMin] / double($dbu)}] [expr {$position / double($dbu)}]] }
  }
  # A pin is one wire wide across the edge and 0.24 um deep into the die.
  set size [expr {$edge eq "west" ? [list 0.24 $width] : [list $width 0.24]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spreads pins evenly from low to high along an edge, alternating two layers
proc spread_pins {names edge low high layers} {
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % 2}]]
    set target [expr {$low + ($high - $low) * (2 * $index + 1) / (2 * $count)}]
    put_pin [lindex $names $index] $edge $layer [free_track $edge $layer $target]
  }
}

set left [$core xMin]
set width [expr {[$core xMax] - [$core xMin]}]

# FILL BUS
# Bit i has both pins on one track, so its wire and its two registers run straight.
set fill_in [port_names {fill_in*}]
set fill_out [port_names {fill_out*}]
set bits [llength $fill_in]
for {set bit 0} {$bit < $bits} {incr bit} {
  set layer [lindex {M5 M7} [expr {$bit % 2}]]
  set target [expr {$left + $width * (2 * $bit + 1) / (2 * $bits)}]
  set track [free_track north $layer $target]
  lassign [track_pattern south $layer] origin count step
  set ::used(south,$layer,[expr {($track - $origin) / $step}]) 1
  put_pin [lindex $fill_out $bit] north $layer $track
  put_pin [lindex $fill_in $bit] south $layer $track
}

# NORTH EDGE
# One slice per request port, port 0 at the west. The token ports sit at the
# middle, at the east end of slice 3 and the west end of slice 4.
set slice [expr {$width / 8}]
for {set port 0} {$port < 8} {incr port} {
  set patterns [list req${port}_valid req${port}_ready req${port}_store req${port}_addr* req${port}_data* \
    req${port}_mask* req${port}_wait_en req${port}_wait_token* req${port}_rel_en req${port}_rel_token* \
    rsp${port}_valid rsp${port}_ready rsp${port}_data*]
  if {$port == 3} {
    lappend patterns tok0_valid tok0_ready tok0_id*
  }
  if {$port == 4} {
    set patterns [concat {tok1_valid tok1_ready tok1_id*} $patterns]
  }
  set low [expr {$left + $port * $slice}]
  spread_pins [port_names $patterns] north $low [expr {$low + $slice}] {M5 M7}
}

# SOUTH EDGE
# One slice per cache-bank channel, channel 0 at the west.
set slice [expr {$width / 4}]
for {set channel 0} {$channel < 4} {incr channel} {
  set patterns [list ch${channel}_req_valid ch${channel}_req_ready ch${channel}_req_store ch${channel}_req_tag* \
    ch${channel}_req_addr* ch${channel}_req_data* ch${channel}_req_mask* \
    ch${channel}_rsp_valid ch${channel}_rsp_ready ch${channel}_rsp_tag* ch${channel}_rsp_data*]
  set low [expr {$left + $channel * $slice}]
  spread_pins [port_names $patterns] south $low [expr {$low + $slice}] {M5 M7}
}

# WEST EDGE
# Scan inputs at the south end and scan outputs at the north end, with the
# clocks, resets and APB between them.
set west [port_names {scan_in* scan_en rst_n clk pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* \
  apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_out*}]
spread_pins $west west [$core yMin] [$core yMax] {M4 M6}

# UNPLACED PORTS
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 103 "pins.tcl: port [$bterm getName] has no place"
  }
}
