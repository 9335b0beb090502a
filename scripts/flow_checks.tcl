source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FLOW CHECK FAIL: $message"
}

# CONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[regexp -line {^Warning: .*} $setup_report line]} {
  fail "check_setup: $line"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getHalo] eq "NULL"} {
    fail "[$inst getName] has no halo"
  }
}
if {[llength $macros] != 12} {
  fail "found [llength $macros] macros, not 12"
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

if {$failures} {
  puts "FLOW CHECKS: $failures failed"
  exit 1
}
puts "FLOW CHECKS: all passed"
