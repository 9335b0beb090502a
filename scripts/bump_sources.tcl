# Prints the [power] feed points of signoff/mou.toml: points every 4 um along
# each M9 strap under the part of a bump's 16 um pad that lies on the strap.
# Bumps stand on a 50 um grid from the die's lower-left corner, VDD where the
# sum of the column and row indices is even.
# Usage: ODB_FILE=... openroad -no_splash -exit scripts/bump_sources.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set half_pad 8.0
set step 4.0

# M9 STRAPS
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
if {[llength $straps] == 0} {
  error "no M9 straps in $::env(ODB_FILE)"
}

# FEED POINTS
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set points {VDD {} VSS {}}
for {set column 0} {$column * $pitch <= $width} {incr column} {
  for {set row 0} {$row * $pitch <= $height} {incr row} {
    set bump_x [expr {$column * $pitch}]
    set bump_y [expr {$row * $pitch}]
    set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap $straps {
      lassign $strap name x y1 y2
      if {$name ne $bump_net || abs($x - $bump_x) > $half_pad} continue
      set low [expr {max($bump_y - $half_pad, $y1)}]
      set high [expr {min($bump_y + $half_pad, $y2)}]
      for {set y $low} {$y <= $high + 1e-6} {set y [expr {$y + $step}]} {
        dict lappend points $name [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
}

foreach name {VDD VSS} {
  if {[llength [dict get $points $name]] == 0} {
    error "no feed point for $name"
  }
  puts "sources.$name = \["
  foreach point [dict get $points $name] {
    puts "  $point,"
  }
  puts "\]"
}
