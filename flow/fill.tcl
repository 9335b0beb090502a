set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set third [expr {([$core yMax] - [$core yMin]) / 3}]

# Macro footprints with their halos, which no register may take
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# FILL BUS REGISTERS
# Stage 1 of bit i goes to the middle of the lower third and stage 2 to the
# middle of the upper third, each at the x of the bit's pins. Where a macro
# stands there, the register moves to the band's inner edge beside the macro.
# Detailed placement then legalizes them with the rest.
set moved 0
foreach inst [$block getInsts] {
  # Synthesis names the second stage after the output port it drives.
  if {![regexp {^u_fill\.(stage1_reg|stage2_reg|fill_out)\\?\[(\d+)\\?\]} [$inst getName] -> register bit]} continue
  set stage [expr {$register eq "stage1_reg" ? 1 : 2}]
  set pin [expr {$stage == 1 ? "fill_in\[$bit\]" : "fill_out\[$bit\]"}]
  set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
  if {$stage == 1} {
    set y [expr {[$core yMin] + $third / 2}]
  } else {
    set y [expr {[$core yMax] - $third / 2}]
  }
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$x + $width <= $x1 || $x >= $x2 || $y + $height <= $y1 || $y >= $y2} continue
    set y [expr {$stage == 1 ? $y2 : $y1 - $height}]
  }
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 1152} {
  utl::error FLW 501 "fill.tcl: found $moved fill bus registers, not 1152"
}
utl::info FLW 502 "fill.tcl: $moved fill bus registers placed under their pins"
