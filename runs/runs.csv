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
hold_margin5_first_netlist,clock tree,1.8,,4.8,,,,closure_routing.rst
grt_adjust25_first_netlist,global route,,,-76.7,0,,,closure_routing.rst
cts_cluster24_first_netlist,clock tree (not kept),-0.1,,4.8,,,,closure_routing.rst
ingress_squeeze_first_netlist,global route before the tree (not kept),,,,,,,closure_routing.rst
synth_gated_macros,synthesis,,,,,,13452,closure_routing.rst
cts_gated_macros,clock tree,-8.7,,-9.9,,,,closure_routing.rst
grt_gated_macros,global route (failed),,,,84,,,closure_routing.rst
eco_first_pass,ECO repair (detailed route stopped),4.9,0.0,5.1,,,,eco.rst
grt_fill_below_macros,global route (failed),,,,62,,,closure_routing.rst
grt_density058,global route,0.1,,-12.8,0,,,closure_routing.rst
grt_rebuilt_grid,global route,0.2,,-64.3,0,,,routed_current.rst
route_current,detailed route,,,,,0,,routed_current.rst
eco_current,ECO repair (detailed route stopped),0.2,0.0,5.0,,,,routed_current.rst
signoff_current,sign-off (no ECO),-149.6,-3137.0,-59.9,,0,16271,routed_current.rst
cts_gate_median,clock tree (not kept; port register 164.0 ps FF at global-route estimate),,,,,,,routed_current.rst
cts_gate_copies,clock tree (port register 73.0 ps SS and 54.0 ps FF at global-route estimate),-6.6,,-2.0,,,,routed_current.rst
grt_copies,global route (port register 57.0 ps SS and 54.3 ps FF at global-route estimate),0.2,,-51.7,0,,,routed_copies.rst
route_copies,detailed route (14 iterations; 2 h 45 min at 12 threads),,,,,0,,routed_copies.rst
eco_copies,ECO repair (route of changed nets ran out of memory at 4.3 million markers),1.5,0.0,5.0,,,,routed_copies.rst
signoff_copies,sign-off (no ECO; port skew 59.8 ps; commit f0e693b),-176.8,-2669.0,-65.9,,0,16367,routed_copies.rst
grt_repair_trial,global route repair trial on the database of f0e693b (fresh estimate),-9.9,-15.0,9.6,,,,grt_repair.rst
grt_head_058,global route (stopped in its second round; 819 gcells with overflow; RTL of 495a8d5 at density 0.58),,,,819,,,grt_repair.rst
grt_scan_058,global route (stopped in its third round; 276 gcells with overflow at the end of round 2; scan chains by clock net; gates ICGx4 at placement),,,,276,,,grt_repair.rst
grt_scan_056,global route and grt stage (density 0.56; fresh estimate after repair),55.9,0.0,9.3,0,,,grt_repair.rst
route_head,detailed route (10 iterations; 2 h 40 min at 12 threads; RTL of 495a8d5 at density 0.56),,,,,0,,routed_head.rst
signoff_head,sign-off (no ECO; port skew 40.2 ps; 21 slew pins; clock-pin slew 82.4 ps on 11 pins; commit 3b5797d),-10.1,-31.5,4.3,,0,16063,routed_head.rst
eco_head,ECO (5 cells added; 1 leaf buffer moved; 14 nets; route with other wires kept stopped at 2.07 million markers at 30% of the first pass and 42 GB),1.2,0.0,5.9,,,,routed_head.rst
eco_kept_wires,ECO route with other wires kept (commit b4ec63c; stopped by DRT-1231 on unchanged nets in the first and then the third pass; 1614 and 1432 markers after the first two passes of the second try),,,,,,,routed_eco.rst
eco_full_route,ECO route of the whole design again within the new guides (commit eff6115; 10 iterations; 2 h 43 min at 12 threads; 36.1 GB peak; stage check on own extraction; slew 16 pins),0.5,0.0,3.3,,0,,routed_eco.rst
signoff_eco,sign-off with --record on the ECO route (port skew 38.4 ps; clock-pin slew 44.6 ps; 16 slew pins at FF on net14429; slack and clocks rows stale in pending; commit eff6115),0.1,0.0,3.3,,0,16063,routed_eco.rst
eco_margin_repair,ECO repair step with slew and capacitance margins of 10% on the route of 495a8d5 (commit cc54261; scratch folder; 18 cells added; 40 nets; estimates on the extraction; not routed),2.0,0.0,5.9,,,,routed_eco.rst
eco_margin_repair_setup,ECO repair step with slew and capacitance margins of 10% and a setup margin of 5 ps on the route of 495a8d5 (scratch folder; 18 cells added; 2 resized; 42 nets; estimates on the extraction; not routed),8.4,0.0,5.9,,,,routed_eco.rst
release_route,clean-checkout detailed route (commit b589af4; key of the earlier build's route; database identical by SHA-1; 10 iterations; 2 h 54 min at 12 threads; 36.1 GB),,,,,0,,release.rst
release_eco,clean-checkout ECO with margins (commit f2c5438; 18 cells added; 42 nets; full route 10 iterations 2 h 38 min at 12 threads; 35.6 GB; stage check on own extraction; slew 0 pins),3.6,0.0,2.8,,0,,release.rst
signoff_release_a535ab4,sign-off of the release run's ECO route (commit a535ab4; setup at SS from req7_valid to two ingress gate enables; 1 router corner-spacing marker on M3; slew passes; port skew 38.3 ps; clock-pin slew 44.1 ps),-11.7,-17.6,2.8,,1,16067,release.rst
release_eco_sdc,clean-checkout ECO with the SDC read after the extraction (commit df4490f; 16 cells added; 2 resized; 40 nets; full route 9 iterations 2 h 22 min at 12 threads; 35.9 GB; stage check on own extraction),1.0,0.0,2.9,,0,,release.rst
signoff_release,sign-off of the release run (make signoff at commit df4490f from a clean checkout; SIGNOFF PASS; port skew 39.1 ps; clock-pin slew 44.0 ps; IR 1.31%; own checks pass),1.1,0.0,2.9,,0,16067,release.rst
signoff_release_flag,signoff run --release on the same database (SIGNOFF PASS; 41 min),1.1,0.0,2.9,,0,16067,release.rst
signoff_release_record,signoff run --record on the release database (SIGNOFF PASS; writes runs/signoff.csv),1.1,0.0,2.9,,0,16067,release.rst
function_reload_step,bench with the reload-with-pending-write step (commit 823ed9f; make function: 12 runs pass; lines 100%; branches 99.54%; mutants 30 of 30; control 19 of 20; a reload that answers the applied value fails reset_min),,,,,,,function_checks.rst
gatesim_reload_step,sign-off's gatesim check with that bench on the release run's synthesized and final netlists (commit 823ed9f; 24 of 24 runs pass),,,,,,,function_checks.rst
function_error_capture,bench of release 1.1 on the patched RTL (commit 55d6366; make error-capture-function: 12 runs pass; lines 100%; branches 99.58%; mutants 30 of 30; control 19 of 20; each of 23 bad copies fails a run; make error-capture-reset-x fails on the RTL patch in Icarus),,,,,,,function_checks.rst
function_error_capture_patch,bench of release 1.1 after the RTL patch took the Icarus-accepted form of the free-slot bit (commit 8549caa; make error-capture-function: 12 runs pass; lines 100%; branches 99.58%; mutants 30 of 30; control 19 of 20; make error-capture-reset-x: 5 runs pass),,,,,,,function_checks.rst
eco_error_capture_trial,error capture ECO on the release database by the make eco-error-capture steps (commits fc09fa9 to 8549caa; 815 cells and 185 flops added; 1192 changed nets and 1725 unchanged neighbours routed with every other net frozen; 3 router markers after 64 iterations; 59 untouched clock nets rerouted; fill of the cleared windows did not finish; no sign-off run),,,,,3,,error_capture_eco.rst
eco_error_capture_second,error capture ECO on the release database by make eco-error-capture (commit 7240e8e; 815 cells and 185 flops added; 3 blocker rounds and a full route of 3634 nets with every other net frozen; 0 router markers in 18 iterations; fill restored; 1 h 47 min at 12 threads),,,,,0,,error_capture_eco.rst
signoff_error_capture,signoff run signoff/mou_error_capture.toml on the second ECO trial (commit 7240e8e; SIGNOFF FAIL; equiv and frozen pass; setup at SS on error_id; hold at SS on new scan inputs; 45 slew pins; clock-pin slew 201.7 ps; 12327 route markers; DRC and LVS fail),-243.7,-1978,-183.5,,12327,,error_capture_eco.rst
eco_error_capture_third,error capture ECO with patches copied from the wire data and nets across new cells freed by geometry (commit 958a09b; 815 cells added; 3 blocker rounds and a full route of 2357 nets; 0 router markers in 18 iterations; 1165 unchanged nets rerouted; 2 h 11 min at 12 threads),,,,,0,,error_capture_eco.rst
signoff_error_capture_third,signoff run signoff/mou_error_capture.toml --record on the third ECO trial (commit 958a09b; SIGNOFF FAIL only for a stale pending row: LVS passes; open: setup on error_id and the select stage; hold on new scan inputs; 103 slew pins; clock-pin slew 192.0 ps; 844 corner-spacing markers),-286.7,-2805,-175.5,,844,,error_capture_eco.rst
function_mends,make function on the RTL with the load-latency and reload mends (commit 11e4406; lock design bench coverage mutants pass; load latency 7 cycles with no exception; random-queue response rate 3.997; survivors 1 and 7 new),,,,,,,function_checks.rst
gatesim_synth_mends,signoff run --only gatesim on the synthesized netlist of the mended RTL (12 runs pass on it; check in ERROR for the missing final netlist),,,,,,,function_checks.rst
synth_mends,synthesis of the mended RTL (79575 cells; 13847 flops; 165 clock gates; floorplan 54.0% of the core),,,,,,13774,release_1_0_1.rst
function_final,make function on the mended RTL with the kept-entry and swapped-offer steps (commit 35e3520; lock design bench coverage mutants pass; mutants 100% and control 95%; survivor 97 only; load latency 7),,,,,,,function_checks.rst
error_capture_function_final,make error-capture-function with the release 1.1 patches on the mended RTL and bench (commit 35e3520; lock design bench coverage mutants pass),,,,,,,function_checks.rst
global_route_mends,global-route stage of the layout run at f47d5b6 (M4 and M6 reserve 0.15 and 0.10; 20 extra iterations; 0 overflow; the run at a00a2e7 with 0.25 did not converge in three passes of 30),,,,0,,,release_1_0_1.rst
route_mends_first,first detailed route of the layout run at f47d5b6 (12 threads; markers 60016 17582 15787 3460 2063 1658 1106 989 after the initial route and seven repair iterations in 2 h 42 min; 1477 of the 1658 iteration-5 markers in x 125-150 y 60-80 um; stopped in the eighth iteration before writing its database),,,,,989,,release_1_0_1.rst
place_mouth_trial65,global placement to global route in a scratch build from the floorplan of the layout run with a partial blockage at the centre channel's mouth (x 128-152 y 62-79.8 um; 65% of its sites free); still in extra iteration 25 of 30 of the global route when stopped,,,,,,,release_1_0_1.rst
place_mouth,global placement to grt stage of the layout run at 8d99c26 (partial blockage at the centre channel's mouth with 50% of its sites free; window cell density 31.5% after detailed placement against 55.0%; global route 9 extra iterations; window guides -34% M2 -26% M3 -30% M4),,,,0,,,release_1_0_1.rst
grt_mouth,grt stage of the layout run at 8d99c26 (estimate after repair; no slew or capacitance pin over),29.0,,5.1,0,,,release_1_0_1.rst
route_mouth,detailed route of the layout run at 8d99c26 (12 threads; markers 56216 14851 12361 1438 553 279 136 122 104 38 11 11 then 1 to iteration 20 and 0 after iteration 21; 3 h 13 min; peak 36.3 GB; 1004474 um of wire),,,,,0,,release_1_0_1.rst
eco_mouth_partial,start of the ECO stage on the route of 8d99c26 stopped in its detailed route (its own extraction before repair; after repair +5.6 setup +5.3 hold; 35 cells added; 81 nets changed; 3 slew pins left; estimate through the register files),-32.6,,-1.7,,,,release_1_0_1.rst
eco_mouth,ECO stage of the layout run on the route of 8d99c26 (12 threads; repair +5.6 setup +5.3 hold; 35 cells added; 81 nets changed; whole design routed again: markers 56534 14146 11845 1373 583 230 153 82 79 77 33 18 14 11 10 10 2 2 1 1 1 then 0 after iteration 21; 3 h 55 min; peak 35.8 GB; 1004113 um of wire; after the route no slew or capacitance pin over; estimate through the register files),7.5,,4.4,,0,,release_1_0_1.rst
signoff_mouth,sign-off of release 1.0.1 (--record run on the final database of make signoff; stage keys of 8d99c26; SIGNOFF PASS 28 passed; plain run failed only record; IR 1.16%; 61.4 mW; 89937 placed cells; 1004113 um; estimate through the register files),7.5,,4.6,,0,,release_1_0_1.rst
mutants_seed2,second mutant draw on the current RTL (commit ca1b21d; signoff --only mutants --seed 2; 27 of 30 and 19 of 20 caught; survivors 3 14 20 and control 107),,,,,,,function_checks.rst
function_seed2_steps,make function with the bench steps for the seed-2 survivors (commit 800a89a in the clean clone of .ci/run; lock design bench coverage mutants pass; lines 100%; branches 99.54%; mutants 100% and control 95%; survivor 97 only; seed-2 draw on the same bench 30 of 30 and 19 of 20 with 107 left; load latency 7),,,,,,,function_checks.rst
signoff_release_mouth,sign-off of release 1.0.1 under the release bars (signoff run --release at commit f14489d on the final database of make signoff; stage keys of 8d99c26; current bench; SIGNOFF PASS 29 passed; record 25 of 25; 46 min; figures as the record run; estimate through the register files),7.5,,4.6,,0,,release_1_0_1.rst
views_mouth,hand-off views of release 1.0.1 (make views VIEWS_ONLY=1 at commit f14489d on the same database; 11 min; abstract check pass; IR map from the plain sign-off run: VDD 8.12 mV 1.16% and VSS 7.88 mV 1.13%; estimate),,,,,,,release_1_0_1.rst
make_signoff_mouth,make signoff on release 1.0.1 (commit a032694 in the release clone; every stage key matched its stamp; plain sign-off run SIGNOFF PASS 29 passed with record 25 of 25; scan shift 33 chains 13842 flops; reset-x 5 runs; SLVT 8.34%; clock report both corners; exit 0; 48 min; estimate through the register files),7.5,,4.6,,0,,release_1_0_1.rst
