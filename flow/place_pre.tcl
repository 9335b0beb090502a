# PARTIAL PLACEMENT BLOCKAGE AT THE CENTRE CHANNEL'S MOUTH
# The channel between reorder buffers 3 and 4 opens into the centre band at
# x = 125 to 147 um, and the wires between the band and the channel pass
# just under the north macro row there. With cells spread evenly, global
# routing put its largest demand on every layer from M2 to M6 in the 5 um
# squares at x = 135 to 150, y = 70 to 80 um, and the detailed route did not
# converge in that window (runs/release_1_0_1.rst). The placer cannot thin
# the window by itself: after its timing-driven repair the movable cells
# fill as much of the free area as its target density allows, so its
# routability mode has almost no area to inflate. During global placement a
# partial blockage therefore leaves cells only mou_mouth_density percent of
# the window's sites (the placer fills the others with fixed dummy cells).
# Detailed placement treats any blockage as full, so place.tcl removes it
# once global placement is done.
set mou_mouth_density 50
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth {128.0 62.0 152.0 79.8}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    utl::error FLW 505 "place_pre.tcl: a partial blockage is already in the database"
  }
}
lassign $mouth x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
$blockage setMaxDensity $mou_mouth_density
utl::info FLW 506 "place_pre.tcl: partial blockage at {$mouth} um, $mou_mouth_density% of its sites free"
