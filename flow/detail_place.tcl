# CLOCK GATE CLONES
# A queue's registers that the placer puts beside their readers, up to 130 um
# from the rest, stretch the gated tree across a register file. Sinks more
# than 40 um from the median of their gate's registers are grouped within
# 30 um, and each group gets a copy of the gate, with the same clock and
# enables, placed among its registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {40 * $dbu}]
set near [expr {30 * $dbu}]
set clones 0
set moved_sinks 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set sinks {}
  set macro 0
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    lappend sinks $iterm
  }
  if {$macro || [llength $sinks] < 2} continue
  set xs [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) <= $far} continue
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $near} {
        lappend members $iterm
        set count [llength $members]
        lset groups $index [list [expr {$group_x + ($x - $group_x) / $count}] [expr {$group_y + ($y - $group_y) / $count}] $members]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list $iterm]] }
  }
  foreach group $groups {
    lassign $group group_x group_y members
    set name [$gate getName]_clone$clones
    set net_name [$gclk getName]_clone$clones
    make_instance $name [lindex [get_lib_cells */[$master getName]] 0]
    odb::dbNet_create $block $net_name
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { connect_pin [$net getName] $name/$pin }
    }
    connect_pin $net_name $name/GCLK
    foreach iterm $members {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      disconnect_pin [$gclk getName] $pin
      connect_pin $net_name $pin
    }
    [$block findNet $net_name] setSigType CLOCK
    set clone [$block findInst $name]
    $clone setLocation [expr {int($group_x)}] [expr {int($group_y)}]
    $clone setPlacementStatus PLACED
    incr clones
    incr moved_sinks [llength $members]
  }
}
utl::info FLW 522 "detail_place.tcl: $clones clock gate copies for $moved_sinks far registers"
detailed_placement
check_placement -verbose

# SUPPLIES
# Repair buffers are new since global placement. With every cell on a row,
# the grid check now covers the cells as well.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
