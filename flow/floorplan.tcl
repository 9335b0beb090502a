set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]

# Stands the macro with its east edge on a slice's east edge, snapped to the
# site grid, so its pins on the west face the rest of the slice
proc place_in_slice {inst slice_east y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set master [$inst getMaster]
  set x [expr {$slice_east - [$master getWidth]}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0
}

# MACROS
set reorder {}
set completion {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {u_reorder(\d+)} [$inst getName] -> queue]} {
    dict set reorder $queue $inst
  } elseif {[regexp {u_completion\D*(\d+)} [$inst getName] -> bank]} {
    dict set completion $bank $inst
  } else {
    utl::error FLW 201 "floorplan.tcl: [$inst getName] belongs to no reorder buffer or completion bank"
  }
}
if {[dict size $reorder] != 8 || [dict size $completion] != 4} {
  utl::error FLW 202 "floorplan.tcl: found [dict size $reorder] reorder buffers and [dict size $completion] completion banks"
}

# Reorder buffer q flush with the north edge in port slice q
set slice [expr {$width / 8}]
dict for {queue inst} $reorder {
  set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  place_in_slice $inst [expr {[$core xMin] + ($queue + 1) * $slice}] $y
}

# Completion bank c flush with the south edge in channel slice c
set slice [expr {$width / 4}]
dict for {bank inst} $completion {
  place_in_slice $inst [expr {[$core xMin] + ($bank + 1) * $slice}] [$core yMin]
}

# HALOS
# Kept well under half the 16.6 um gap between reorder buffers. The rows are
# cut to the same halo by the tap cell step. Names differ from the macro
# placer's own, which runs in the same scope.
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat [dict values $reorder] [dict values $completion]] {
  odb::dbBox_create $inst $keepout_x $keepout_y $keepout_x $keepout_y
  $inst setPlacementStatus LOCKED
}
