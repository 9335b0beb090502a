set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M7 come in two interleaved sets of pairs. The second set is cut
# back below the north band later, so the port pins, the fill bus and the
# crossbar keep more vertical tracks there.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 13.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.6

# M9 carries three VDD and VSS strap pairs beside each bump column, all under
# the 16 um pad, because one strap on the column would join the two nets of
# the checkerboard. Pairs of the edge columns are moved inside the core.
# Offsets count to a strap's centre line.
set m9_span [expr {3 * 5.2 - 1.0}]
for {set column 0} {$column * 50.0 <= [$die xMax] / double($dbu)} {incr column} {
  set centre [expr {$column * 50.0}]
  set centre [expr {max($centre, [$core xMin] / double($dbu) + $m9_span / 2 + 0.5)}]
  set centre [expr {min($centre, [$core xMax] / double($dbu) - $m9_span / 2 - 0.5)}]
  set offset [expr {$centre - $m9_span / 2 + 0.8 - [$core xMin] / double($dbu)}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset $offset -number_of_straps 3 -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the rules on wide M8 and M9 straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The register files take M5 straps over their M4 supply rails, clear of the
# signal pins on the west edge, and join the core grid at M6.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
