run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
place_01_routability,detailed placement,-1.9,-1.9,14.1,n/a,n/a,13175.9
place_02_synchronizer_names,detailed placement,-3.3,-17.6,9.1,n/a,n/a,13186.5
place_03_constant_nets,detailed placement,-3.5,-6.5,9.1,n/a,n/a,12851.6
cts_01_first_tree,clock tree (before repair),-106.0,-72089.0,-92.0,n/a,n/a,n/a
cts_02_repair_and_route,global route on the unrepaired tree,-141.1,-127034.2,-93.9,0,n/a,n/a
cts_03_own_tree (trial t4),global route after own tree (before repair),-156.7,n/a,-28.9,0,n/a,n/a
place_04_register_refusal,detailed placement,-13.2,-77.8,15.7,n/a,n/a,12843.1
cts_04_flow_tree,post-tree repair (placement estimates),-0.4,-0.4,7.5,n/a,n/a,n/a
route_01_first_detail,global route repaired (global-route wires),-7.1,-24.4,6.4,0,60325 after first pass (stopped),n/a
route_02_less_m2,detailed route (stopped in pass 3),-5.8,-65.2,9.7,0,8338 after pass 2,n/a
route_03_rect_only (placement),detailed placement (frozen RTL),2.9,0.0,11.6,n/a,n/a,12881.9
route_03_rect_only (repair on global routes),global route repaired (global-route wires),-46.7,-102.4,2.7,0,n/a,n/a
route_04_frozen_rtl (repair on global routes),global route repaired (global-route wires),-19.4,-58.1,-4.1,0,n/a,n/a
route_04_frozen_rtl (detailed route),detailed route (extracted; hold at FF),3.7,0.0,-3.2,0,0,n/a
route_04_frozen_rtl (ECO),ECO reroute (stopped after pass 0),n/a,n/a,n/a,0,3787567 after pass 0,n/a
route_05_closure (first tree, stopped),clock tree repaired (placement estimates),1.5,0.0,-25.6,n/a,n/a,n/a
route_05_closure (repair on global routes),global route repaired (global-route wires),-10.2,n/a,3.6,0,n/a,n/a
route_05_closure (detailed route),detailed route (extracted; hold at FF),-20.7,-625.7,4.3,0,0,n/a
route_05_closure (ECO swaps),ECO threshold swaps (extracted; hold at SS),6.2,0.0,11.3,0,0,n/a
route_06_ir_slew_hold (repair on global routes),global route repaired (global-route wires; hold at FF),-10.5,-121.4,3.2,0,n/a,n/a
route_06_ir_slew_hold (detailed route),detailed route (extracted; hold at FF),0.7,0.0,1.0,0,0,n/a
route_06_ir_slew_hold (sign-off),whole sign-off run (worst of SS/TT/FF; hold at FF),0.7,0.0,1.0,0,0,13946.4
route_07_clean_checkout (repair on global routes),global route repaired (global-route wires; hold at FF),-9.3,-94.6,4.2,0,n/a,n/a
route_07_clean_checkout (ECO swaps),ECO threshold swaps (extracted; hold at FF before swaps),2.0,0.0,2.6,0,0,n/a
route_07_clean_checkout (sign-off),whole sign-off run (worst of SS/TT/FF; hold at FF),2.0,0.0,1.3,0,0,13945.8
repeat_01_mirroring,post-tree repair twice on one database (mirroring after the repairs differs),n/a,n/a,n/a,n/a,n/a,n/a
route_08_names_fanout (repair on global routes),global route repaired (global-route wires; hold at FF),-83.9,-21049.7,4.9,0,n/a,n/a
route_08_names_fanout (ECO swaps),ECO threshold swaps (extracted; hold at FF before swaps),4.3,0.0,1.7,0,0,n/a
route_08_names_fanout (sign-off),whole sign-off run (worst of SS/TT/FF; hold at FF),4.3,0.0,0.2,0,0,14275.3
groute_01_detours G1 (repair on global routes),global route repaired (global-route wires; hold at FF),-6.0,-81.7,6.6,0,n/a,n/a
groute_01_detours T1 (repair on global routes),global route repaired (global-route wires; hold at FF),-7.1,-43.6,0.3,0,n/a,n/a
route_09_clock_spacing (repair on global routes),global route repaired (global-route wires; hold at FF),-6.0,-81.7,6.6,0,n/a,n/a
route_09_clock_spacing (detailed route),detailed route (extracted; hold at FF),-14.0,-251.0,2.4,0,0,n/a
route_09_clock_spacing (ECO swaps),ECO threshold swaps (extracted; hold at FF alone),14.0,0.0,2.4,0,0,n/a
route_09_clock_spacing (sign-off),whole sign-off run of make signoff (worst of SS/TT/FF; hold at FF),14.0,0.0,2.4,0,0,14204.3
eco1_01_control_register (patch and repair),ECO patch and repair on release 1.0 (placement estimates; setup margin 20 ps),20.4,n/a,6.5,n/a,n/a,n/a
eco1_01_control_register (route attempt 2),ECO route of touched nets with others held (stopped after pass 7),n/a,n/a,n/a,0,1371 after pass 7,n/a
eco1_02_proved_patch (patch and repair),ECO patch and repair with the proved patch (placement estimates; setup margin 20 ps),20.4,n/a,6.5,n/a,n/a,n/a
eco1_02_proved_patch (route round 1),ECO route round 1 of 1597 nets with the others held (8 passes),n/a,n/a,n/a,n/a,747,n/a
eco1_02_proved_patch (route round 2),ECO route round 2 of 2340 nets with 743 held nets released (64 passes),n/a,n/a,n/a,n/a,9,n/a
eco1_02_proved_patch (round 2 swaps; trial),release 1.0's ECO extraction and swaps on round 2's merged layout (scratch; hold at FF alone),18.2,0.0,-0.3,n/a,9,n/a
eco1_02_proved_patch (route round 3),ECO route round 3 of 2354 nets with 757 held nets released (64 passes),n/a,n/a,n/a,n/a,10,n/a
eco1_03_route_checker (route round 3),ECO repair round of 149 nets from round 2's spliced layout (9 violations' nets and neighbours within 1.0 um; 29 nets on new cells),n/a,n/a,n/a,n/a,0,n/a
eco1_03_route_checker (trial layout checks),sign-off lvs/routing/drc of the layout after a repair round without the two new checks (scratch; routing markers in the drc column),n/a,n/a,n/a,n/a,345,n/a
eco1_03_route_checker (checker after round 3),router's checker on the spliced layout (two grids),n/a,n/a,n/a,n/a,319,n/a
eco1_03_route_checker (route round 4),ECO repair round of 349 nets named by the checker's markers; checker markers after it in the drc column,n/a,n/a,n/a,n/a,162,n/a
eco1_03_route_checker (hold step; trial),release 1.0's swaps then eco/eco1_hold.tcl on the trial layout (scratch; hold at FF alone),18.0,0.0,1.5,n/a,n/a,n/a
eco1_04_fixed_hold (trial round 5),scratch repair round of 305 nets from round 4's layout with the held nets' wiring FIXED and their pins disconnected; checker markers after it in the drc column,n/a,n/a,n/a,n/a,0,n/a
eco1_04_fixed_hold (route round 1),ECO route from its start with FIXED hold: 1632 nets (1597 touched and 35 on new cells) for 8 passes,n/a,n/a,n/a,n/a,620,n/a
eco1_04_fixed_hold (route round 2),2298 nets (666 released) from the patched layout to the end; checker markers after it in the drc column,n/a,n/a,n/a,n/a,2,n/a
eco1_04_fixed_hold (route round 3),4 nets named by the two markers; route clean (0 violations; 0 nets on new cells; 0 checker markers),n/a,n/a,n/a,n/a,0,n/a
eco1_04_fixed_hold (ECO stage),release 1.0's extraction and swap scripts on the ECO's routed database (82 SLVT swaps; SS and FF each alone),16.5,0.0,3.2,n/a,n/a,n/a
eco1_04_fixed_hold (sign-off),signoff run of xcopy_engine_eco1 with the pending list empty: SIGNOFF PASS 30 passed (routing markers in the drc column),16.5,0.0,3.2,n/a,0,14230.7
eco1_05_clean_checkout (release 1.0),make signoff in a clean checkout of 236e5d7: every stage rebuilt; databases equal to route 9's; SIGNOFF PASS 29 passed,14.0,0.0,2.4,n/a,0,14204.0
eco1_05_clean_checkout (ECO),same invocation: route rounds 620/0/0 violations as eco1_04; databases equal; SIGNOFF PASS 30 passed,16.5,0.0,3.2,n/a,0,14230.7
macro_timing_01_scaled (kit view),release 1.0's final layout timed again with the kit's fakeram views and the SDC's 1.10/0.90 (func; setup at SS and hold at FF each alone),14.0,n/a,2.4,n/a,n/a,n/a
macro_timing_01_scaled (scaled view),the same with the fakeram views scaled by the kit's INV/BUF ratios SS/TT 1.3696 and FF/TT 0.7754 (an estimate; the token table's read into tokens_valid misses),-48.5,n/a,2.4,n/a,n/a,n/a
macro_timing_01_scaled (ECO; kit view),the ECO level's final layout of the main build (its ECO stage with 110 SLVT swaps on the macro paths) timed with the kit's fakeram views (func; setup at SS and hold at FF each alone),2.8,n/a,2.8,n/a,n/a,n/a
macro_timing_01_scaled (ECO; scaled view),the same with the scaled fakeram views (an estimate; no macro path misses; worst macro path +30.5 ps),2.8,n/a,2.8,n/a,n/a,n/a
eco1_06_core_reset_error (ECO stage),both changes on release 1.0 rebuilt: route clean after 4 rounds (478/0/0/0 violations); 110 SLVT swaps on the macro paths with the scaled SS views (-49.8 to +2.8 ps),2.8,0.0,2.8,n/a,0,n/a
eco1_06_core_reset_error (sign-off),signoff run of xcopy_engine_eco1: SIGNOFF FAIL 29 passed; failed electrical port_buffers on apb_pslverr (pending),2.8,0.0,2.8,n/a,0,14228.8
eco1_07_port_buffer (ECO stage),both changes with apb_pslverr behind release 1.0's port buffer: route clean after 4 rounds (489/0/0/0 violations); 110 SLVT swaps on the macro paths with the scaled SS views (-54.0 to +1.8 ps),1.8,0.0,3.0,n/a,0,n/a
eco1_07_port_buffer (sign-off),signoff run of xcopy_engine_eco1: SIGNOFF PASS 30 passed (cells_added 560; cells_moved 0; nets_rerouted 2427),1.8,0.0,3.0,n/a,0,14229
