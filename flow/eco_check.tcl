source $::env(PROJECT_DIR)/flow/eco_load.tcl
load_extracted 5_4_eco.odb $::env(OBJECTS_DIR)/5_4_eco_after.spef
source $::env(OBJECTS_DIR)/5_4_eco_figures.tcl

# TIMING AFTER
set after [timing_figures]
report_paths
report_figures before $before
report_figures after $after
dict with changes {
  utl::info FLW 709 "eco_check.tcl: $added cells added, $resized resized ($threshold_swaps threshold swaps), $removed removed, $nets nets routed again, $markers router markers"
}

# CHECKS
# A slack counts as worse only where it is negative and lower than before.
set failures {}
if {$markers > 0} {
  lappend failures "$markers router markers"
}
if {$floating > 0} {
  lappend failures "$floating supply pins unconnected"
}
foreach figure {setup hold} {
  if {[dict get $after $figure] < min([dict get $before $figure], 0)} {
    lappend failures [format "%s slack fell from %.1f to %.1f ps" $figure [dict get $before $figure] [dict get $after $figure]]
  }
}
foreach figure {setup_endpoints hold_endpoints slew capacitance} {
  if {[dict get $after $figure] > [dict get $before $figure]} {
    lappend failures "$figure rose from [dict get $before $figure] to [dict get $after $figure]"
  }
}
if {[llength $failures]} {
  utl::error FLW 706 "eco_check.tcl: [join $failures {, }]"
}
utl::info FLW 707 "eco_check.tcl: no router marker and no timing loss"
