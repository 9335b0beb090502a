# Global-route demand map: the route guides of every signal net in a database
# written after global routing, counted per layer in squares of SQUARE um.
# A guide counts once in each global-route cell (GCELL um) that it covers,
# and a square sums its cells. The report lists the six largest squares of
# each layer and the sum over the window WINDOW (x1 y1 x2 y2 in um).
#   ODB_FILE=... [SQUARE=5] [GCELL=0.57] [WINDOW="128 62 152 80"] openroad -exit scripts/guide_density.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {[info exists ::env(SQUARE)] ? $::env(SQUARE) : 5}]
set gcell [expr {round(([info exists ::env(GCELL)] ? $::env(GCELL) : 0.57) * $dbu)}]
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : "128 62 152 80"}]
lassign $window wx1 wy1 wx2 wy2

set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    incr guides
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $gcell}]} {$i <= ([$box xMax] - 1) / $gcell} {incr i} {
      for {set j [expr {[$box yMin] / $gcell}]} {$j <= ([$box yMax] - 1) / $gcell} {incr j} {
        set x [expr {($i + 0.5) * $gcell / double($dbu)}]
        set y [expr {($j + 0.5) * $gcell / double($dbu)}]
        dict incr squares($layer) "[expr {int($x / $square) * $square}] [expr {int($y / $square) * $square}]"
        if {$x >= $wx1 && $x < $wx2 && $y >= $wy1 && $y < $wy2} {
          dict incr in_window $layer
        }
      }
    }
  }
}
if {$guides == 0} {
  error "guide_density.tcl: no route guides in $::env(ODB_FILE)"
}
puts "guides $guides, squares of $square um, window {$window}"
foreach layer [lsort [array names squares]] {
  set top {}
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $squares($layer)] 0 11] {
    lappend top "([join $key ,]) $count"
  }
  set total 0
  if {[info exists in_window] && [dict exists $in_window $layer]} {
    set total [dict get $in_window $layer]
  }
  puts "$layer window $total; largest [join $top {, }]"
}
