run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,record
synth_depth4,synthesis,,,,,,14556,first_synthesis.rst
synth_depth2,synthesis,,,,,,13494,first_synthesis.rst
grid_estimate,before placement,,,,,,,grid_estimate.rst
global_place_depth2,global placement,-193.9,-337.4,-2.1,0,,14739,first_placement.rst
detail_place_depth2,detailed placement,40.0,0.0,-2.5,0,,14757,first_placement.rst
cts_leaf_nets,clock tree (stopped),-0.9,,-27.1,,,,clock_tree.rst
cts_leaf_buffers,clock tree,0.5,0.0,0.6,,,,clock_tree.rst
cts_final,clock tree,-6.2,,9.8,,,,clock_tree.rst
grt_adjust25,global route (failed),,,,7,,,routing.rst
grt_adjust20,global route,1.0,0.0,,0,,,routing.rst
route_full_8threads,detailed route (stopped),,,,0,45601,,routing.rst
route_first_pass,detailed route (1 repair iteration),,,,0,15733,,routing.rst
signoff_first_pass,sign-off (routed GDS),-27.3,-147.7,-5.3,0,14538,16544,first_signoff.rst
