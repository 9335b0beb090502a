proc fail {message} {
  puts "FAIL cell report: $message"
  exit 1
}

set slvt_limit 32.0                 ;# percent of cells, the specification's
set starting_utilization 53.0       ;# percent, at the floorplan

# DATABASE
if {![info exists ::env(ODB_FILE)] || [string trim $::env(ODB_FILE)] eq ""} {
  fail "ODB_FILE is not set"
}
if {![file readable $::env(ODB_FILE)]} {
  fail "cannot read $::env(ODB_FILE)"
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
  fail "cannot read $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB_FILE) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# CELLS BY THRESHOLD VOLTAGE
# Fill and decap cells (LEF class CORE SPACER) are left out of every count and
# area. Taps and tie cells are counted as cells, and macros only in the area.
set count [dict create SL 0 L 0 R 0]
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
set spacers 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr count $flavour
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances of cells outside the ASAP7 LVT, RVT and SLVT libraries, first [lindex $unknown 0]"
}
set cells [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
if {$cells == 0} {
  fail "$::env(ODB_FILE) holds no standard cells"
}

# AREAS
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
if {$core_width * $core_height <= 0} {
  fail "$::env(ODB_FILE) has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set slvt_share [expr {100.0 * [dict get $count SL] / $cells}]

# REPORT
puts "cell report for $::env(ODB_FILE)"
puts [format "%-28s %10s" "cells, taps included" $cells]
puts [format "%-28s %10s" "  SLVT (_SL)" [dict get $count SL]]
puts [format "%-28s %10s" "  LVT (_L)" [dict get $count L]]
puts [format "%-28s %10s" "  RVT (_R)" [dict get $count R]]
puts [format "%-28s %10s" "  taps" $taps]
puts [format "%-28s %10s" "fill and decap, not counted" $spacers]
puts [format "%-28s %10s" "macros" $macros]
puts [format "%-28s %10.1f" "standard-cell area (um2)" $cell_area]
puts [format "%-28s %10.1f" "  of which taps (um2)" $tap_area]
puts [format "%-28s %10.1f" "macro area (um2)" $macro_area]
puts [format "%-28s %s" "core (um)" [format "%.3f x %.3f" $core_width $core_height]]
puts [format "%-28s %10.1f" "core area (um2)" [expr {$core_width * $core_height}]]
puts [format "%-28s %s" "die (um)" [format "%.3f x %.3f" $die_width $die_height]]
puts [format "%-28s %10.1f" "die area (um2)" [expr {$die_width * $die_height}]]
puts [format "%-28s %10.2f" "utilization (%)" $utilization]
puts [format "%-28s %10.2f" "SLVT share (%)" $slvt_share]
puts "Utilization counts cells, taps and macros over the core. It is not judged\
  here, because the target of $starting_utilization% applies to the starting floorplan."

# VERDICT
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.2f%% is above the limit of %.0f%%" $slvt_share $slvt_limit]
}
puts [format "PASS cell report: SLVT share %.2f%%, limit %.0f%%" $slvt_share $slvt_limit]
