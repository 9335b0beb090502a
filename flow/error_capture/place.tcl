# Legalize the new cells among the locked cells of the release database.
read_db $::env(EC_PLACE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPACE
# Fill and decap cells within the window of each new cell give way. The
# window grows only when the first placement fails.
set new {}
set new_names {}
set stream [open $::env(EC_PLACE_CELLS)]
foreach name [split [string trim [read $stream]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "place.tcl: new cell $name not found"
  }
  lappend new $inst
  dict set new_names $name 1
}
close $stream

proc clear_space {new half} {
  set block [ord::get_db_block]
  set removed 0
  # One pass over the spacers against the windows of all new cells
  set windows {}
  foreach inst $new {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Every cell of the release keeps its place.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

set removed 0
set placed 0
foreach half_um {2 4 8} {
  incr removed [clear_space $new [expr {int($half_um * $dbu)}]]
  if {![catch {detailed_placement} message]} {
    set placed 1
    break
  }
  utl::warn FLW 730 "place.tcl: detailed placement failed with a window of $half_um um: $message"
}
if {!$placed} {
  error "place.tcl: the new cells could not be placed"
}
check_placement -verbose

# By name, since a locked fill cell may have given way since: a status
# written through the handle of a destroyed cell corrupts the database.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

utl::info FLW 731 "place.tcl: [llength $new] new cells placed, $removed fill and decap cells removed"
write_db $::env(EC_PLACE_OUTPUT)
set figures [open $::env(EC_PLACE_FIGURES) w]
puts $figures [list set spacers_removed $removed]
close $figures
