# The partial blockage of place_pre.tcl served global placement only.
set partial 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
if {$partial != 1} {
  utl::error FLW 507 "place.tcl: removed $partial partial blockages, not 1"
}
source $::env(PROJECT_DIR)/flow/fill.tcl
source $::env(PROJECT_DIR)/flow/scan.tcl

# MACRO CLOCK GATES
# Each register-file port's clock gate stands left of the macro's halo, level
# with the clock pin that it drives, so the gated clock wire stays short.
# Detailed placement legalizes them. Synthesis gives them ICGx1, which drives
# the macro's 26 fF clock pin with 392 ps of slew at SS against the Liberty
# limit of 320 ps and comes about 110 ps late; the tree's hold repair then
# padded the write data against that late clock (1,888 hold buffers stood
# within four levels of the register files' inputs in the run of the RTL of
# commit 495a8d5). They become ICGx4 before the tree is built.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set halo [$macro getHalo]
  foreach name {rclk wclk} {
    set pin [$macro findITerm $name]
    foreach iterm [[$pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      if {[string match ICGx1_* [[$gate getMaster] getName]]} {
        replace_cell [$gate getName] ICGx4_ASAP7_75t_R
      }
      lassign [$pin getAvgXY] found x y
      set x [expr {[[$macro getBBox] xMin] - [$halo xMin] - [[$gate getMaster] getWidth]}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr moved
    }
  }
}
if {$moved != 24} {
  utl::error FLW 503 "place.tcl: moved $moved register-file clock gates, not 24"
}
utl::info FLW 504 "place.tcl: $moved register-file clock gates placed beside their macros"

# SUPPLIES
# Port buffers and the placer's repair buffers are new since the grid was
# built, so their supply pins are joined here.
global_connect
