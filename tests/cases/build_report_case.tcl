# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# NETLIST
read_verilog $::env(VERILOG_FILE)
link_design $::env(TOP)

# FLOORPLAN
initialize_floorplan -die_area {0 0 21.6 21.6} -core_area {2.16 2.16 19.44 19.44} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# PLACEMENT
# Every cell starts at the core centre, and legalization spreads them out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setLocation 10800 10800
  $inst setPlacementStatus PLACED
}
if {[llength [$block getInsts]]} {
  detailed_placement
}

write_db $::env(ODB_FILE)
