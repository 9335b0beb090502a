foreach name {ODB_FILE VIEWS_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "ERROR views: $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# Fill, decap and tap cells have no function, so the logical netlist leaves
# them out. The physical one keeps them with their supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/mou.v
write_verilog -include_pwr_gnd $views/mou_physical.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/mou.abstract.lef

# OBSTRUCTIONS
# The stock abstract obstructs only the bounding box of the block's shapes,
# which stops short of the east edge, and covers the supply pins on M9. M1 to
# M8 are obstructed over the whole outline instead, and M9 everywhere but on
# the supply pins, which the bumps reach from above.
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set straps {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
if {[llength $straps] == 0} {
  puts "ERROR views: no supply pin on M9"
  exit 1
}
set straps [lsort -integer -index 0 $straps]

proc rect {box} {
  global dbu
  return "     RECT [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}] { }] ;"
}

set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  lappend obstructions "    LAYER $layer ;" [rect $outline]
}
lassign $outline left bottom right top
lappend obstructions "    LAYER M9 ;"

# The straps differ in length, so M9 is cut into slabs at every strap edge,
# and each slab is obstructed wherever no strap covers it.
set edges [lsort -integer -unique [concat $left $right [lmap box $straps {lindex $box 0}] [lmap box $straps {lindex $box 2}]]]
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set slab_left [lindex $edges $index]
  set slab_right [lindex $edges [expr {$index + 1}]]
  if {$slab_left < $left || $slab_right > $right} continue
  set covered {}
  foreach box $straps {
    if {[lindex $box 0] <= $slab_left && [lindex $box 2] >= $slab_right} {
      lappend covered [list [lindex $box 1] [lindex $box 3]]
    }
  }
  set y $bottom
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span span_bottom span_top
    if {$span_bottom > $y} {
      lappend obstructions [rect [list $slab_left $y $slab_right $span_bottom]]
    }
    set y [expr {max($y, $span_top)}]
  }
  if {$y < $top} {
    lappend obstructions [rect [list $slab_left $y $slab_right $top]]
  }
}
lappend obstructions "  END"

set text [read [open $views/mou.abstract.lef]]
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND mou" $text $start]
if {$start < 0 || $end < 0} {
  puts "ERROR views: no obstruction section in the abstract"
  exit 1
}
set output [open $views/mou.lef w]
puts -nonewline $output "[string range $text 0 $start][join $obstructions "\n"][string range $text [expr {$end + 6}] end]"
close $output
file delete $views/mou.abstract.lef
