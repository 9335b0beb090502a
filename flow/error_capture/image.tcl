# Pictures of what the ECO changed: the new cells and the nets routed again,
# over the macros, on the whole die and around the capture register. Every
# other cell, wire and the supply wiring are removed in this session only.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set keep_cells {}
set stream [open $::env(CELLS_FILE)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set keep_cells $name 1
}
close $stream
set keep_nets {}
set stream [open $::env(NETS_FILE)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set keep_nets $name 1
}
close $stream

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  } elseif {![dict exists $keep_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $keep_cells $name]} {
    if {[string match u_error_capture.* $name]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)

# Window of 40 um around the capture register
set dbu [$block getDbUnitsPerMicron]
set cx [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
set cy [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
save_image -resolution 0.05 -area [list [expr {$cx - 20}] [expr {$cy - 20}] [expr {$cx + 20}] [expr {$cy + 20}]] $::env(AREA_IMAGE_FILE)
