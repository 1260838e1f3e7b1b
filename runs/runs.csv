run,commit,level,stage,strips,cells,wns_clk_lhc_ns,tns_clk_lhc_ns,wns_clk_ro_ns,wns_clk_cfg_ns,hold_ns,overflow_edges,drc,std_cell_area_um2,outline_um,note
R001,74e46cf,hre_lane,synthesis,64,22176,,,,,,,,,,lane synthesis sweep; 48 strips gave 17795 cells
R002,83bddc3,hre_lane,placement,48,18070,0.783,0.000,,,,0,,367672,919.20x1035.72,block 3846.72x1394.82 (2.76:1)
R002,83bddc3,hre_top,placement,48,11473,0.346,0.000,1.704,3.487,,0,,253328,3846.72x1394.82,
R003,0199ca0,hre_lane,placement,48,18070,0.638,0.000,,,,19,,367672,866.40x1096.20,lane width rederived for 2.5:1
R003,0199ca0,hre_top,placement,48,11493,1.115,0.000,1.673,3.190,,0,,253328,3635.52x1455.30,
R004,0199ca0,hre_top,bench,48,,,,,,,,,,,10 of 11 runs pass; marks fails
R005,2f432b1,hre_lane,placement,48,17974,0.609,0.000,,,,0,,368764,866.40x1099.98,
R005,2f432b1,hre_top,placement,48,11477,0.694,0.000,1.259,3.375,,4,,,3635.52x1459.08,
R005,2f432b1,hre_top,bench,48,,,,,,,,,,,11 of 11 runs pass
R006,d95aced,hre_top,mutants,48,,,,,,,,,,,24 of 30 caught (85% needed); control 15 of 20
R007,3f0af1f,hre_lane,route,48,21265,0.622,0.000,,,0.103,0,0,,866.40x1099.98,clock tree routing fill GDS
R007,3f0af1f,hre_top,route,48,16391,0.309,0.000,,,0.094,0,0,,3635.52x1470.42,
R008,28f2bec,hre_lane,signoff,48,21265,0.659,0.000,,,0.101,0,0,397600,866.40x1099.98,27 passed; mutants fail
R009,af0666a,hre_top,signoff,48,16284,0.108,0.000,,,0.017,0,0,295300,3635.52x1470.42,28 passed; mutants (stale pending row) and levels fail
R010,af0666a,hre_top,own checks,48,,,,,,,,,,,all pass but flat timing shift output hold -0.142 ns
R011,,hre_lane,mutants,48,,,,,,,,,,,24 of 30 caught (85% needed); control 17 of 20
R012,6b6a559,both,cell breakdown,48,,,,,,,,,,,lane +822 cells at the tree stage (197 hold cells all at SRAM inputs); top +1245 of which 208 hold cells mostly for D pins timed in shift
R013,6b6a559,both,worst paths,48,,0.401,,,,0.102,,,,,top setup through the corridor on 4 of 10 paths; lane 0.616 setup
R014,b75fd71,hre_top,late synchronizer bits,48,,,,,,,,,,,3 seeds x 1000 events; 0 lost; about 15000 late bits each
R015,caae26b,hre_top,eco,48,16240,-0.144,,,,0.090,0,0,,3635.52x1470.42,scan clock balance on routed wires; flat shift output hold +0.197/+0.005; sign-off setup miss on AXI read-back
R015,6b6a559,hre_top,eco,48,16005,0.449,0.000,,,0.104,0,0,,3635.52x1470.42,wires scaled by corner; eco repair; sign-off slack check
R015,6545fc4,hre_top,eco,48,15812,0.338,0.000,,,0.106,0,0,,3635.52x1470.42,shift D checks left out; 262 hold cells; flat shift output hold +0.556/+0.254
R015,6545fc4,hre_lane,eco,48,21265,0.659,0.000,,,0.101,0,0,,866.40x1099.98,sign-off slack check
R016,db422e2,hre_lane,signoff,48,21265,0.659,0.000,,,0.101,0,0,397600,866.40x1099.98,SIGNOFF OPEN (mutants 24 of 30 on the pending list)
R016,db422e2,hre_top,signoff,48,15812,0.338,0.000,,,0.106,0,0,292851,3635.52x1470.42,SIGNOFF OPEN (levels on the pending list); every own check passes
R017,6de40e6,hre_lane,mutants,48,,,,,,,,,,,27 of 30 caught (90%); control 18 of 20
R018,9ba8e7a,hre_lane,signoff,48,21265,0.659,0.000,,,0.101,0,0,397600,866.40x1099.98,SIGNOFF PASS
R018,9ba8e7a,hre_top,signoff,48,15812,0.338,0.000,,,0.106,0,0,292851,3635.52x1470.42,SIGNOFF PASS; every own check passes
R019,9ba8e7a,hre_top,stop-restart,48,,,,,,,,,,,5 seeds on RTL and on final netlists; 0 events lost or corrupted beyond those flagged
R020,daa1584,hre_lane,release,48,21265,0.659,0.000,,,0.101,0,0,397600,866.40x1099.98,make signoff PASS and --release PASS
R020,daa1584,hre_top,release,48,15812,0.338,0.000,,,0.106,0,0,292851,3635.52x1470.42,make signoff PASS and --release PASS; make handoff 24 read-back lines pass
R021,a56cec0,hre_lane,release,48,21265,0.659,0.000,,,0.101,0,0,397600,866.40x1099.98,lane shift SDC keeps the D checks; make signoff PASS and --release PASS
R021,a56cec0,hre_top,release,48,15812,0.338,0.000,,,0.106,0,0,292851,3635.52x1470.42,make signoff PASS and --release PASS; make handoff 24 read-back lines pass; CI 16 min
R022,a60d531+,hre_lane,final,48,19931,0.395,0.000,,,0.079,0,0,,854.40x1099.98,worktree: synthesis at high effort; tie groups; 1760 sites; 82 tie cells
R022,a60d531+,hre_top,placement,48,,-0.182,,,,,835,,,3564.48x1383.90,row A: band 280; strap pitch 16; 1.0 lane
R022,a60d531+,hre_top,placement,48,,-0.316,,,,,284,,,3564.48x1404.06,row B: band 300; strap pitch 16
R022,a60d531+,hre_top,placement,48,,-0.321,,,,,44,,,3564.48x1404.06,row C: band 300; strap pitch 48
R022,a60d531+,hre_top,placement,48,,-0.282,,,,,623,,,3564.48x1404.06,row D: band 300; port registers above each lane; dropped
R022,a60d531+,hre_top,placement,48,,-0.245,,,,,814,,,3564.48x1383.90,row E: band 280; strap pitch 48
R022,a60d531+,hre_top,placement,48,,-0.549,,,,,299,,,3564.48x1393.98,row F: band 290; strap pitch 48
R022,a60d531+,hre_top,route,48,,,,,,,2,,,3516.48x1404.06,row G: band 300; 1.1 lane; placement 53 edges; route stage 2 edges over; stopped
R022,a60d531+,hre_top,final,48,15306,0.420,0.000,,,0.101,0,0,,3516.48x1414.14,row H: band 310; 1.1 lane; TopMetal1 tracks at 2.28
R023,4917b9f,hre_top,signoff,48,15301,0.588,0.000,,,0.087,0,0,287287,3516.48x1414.14,SIGNOFF FAIL: electrical port_buffers on the 192 unbuffered strip ports; lane SIGNOFF PASS
R023,156b5aa,hre_lane,signoff,48,20142,0.689,0.000,,,0.102,0,0,389583,873.60x1073.52,SIGNOFF PASS from a clean checkout; lock not applicable in that clone
R023,156b5aa,hre_top,signoff,48,15710,1.003,0.000,,,0.100,0,0,288981,3548.64x1406.58,SIGNOFF PASS; every own check passes; 4991446 um2; 2.52:1
R024,b0f91e7,hre_lane,release,48,20142,0.689,0.000,,,0.102,0,0,389583,873.60x1073.52,make signoff PASS with the lock check and --release PASS
R024,b0f91e7,hre_top,release,48,15710,1.003,0.000,,,0.100,0,0,288981,3548.64x1406.58,make signoff PASS and --release PASS; make handoff 24 read-back lines pass
R025,9f093be,hre_lane,release,48,20142,0.689,0.000,,,0.102,0,0,389583,873.60x1073.52,make signoff PASS with the lock check and --release PASS; final DEF equal to R023
R025,9f093be,hre_top,release,48,15710,1.003,0.000,,,0.100,0,0,288981,3548.64x1406.58,make signoff PASS and --release PASS; make handoff 24 read-back lines pass; release 1.1 is 35c65f6
R026,35c65f6,hre_lane,power,48,20142,0.689,0.000,,,0.102,0,0,389583,873.60x1073.52,power check alone on the 1.1 layout: 35.40 mW (ring 9.43; flops 18.94; clock 6.27)
R026,35c65f6,hre_top,power,48,15710,1.003,0.000,,,0.100,0,0,288981,3548.64x1406.58,power check alone on the 1.1 layout: 161.50 mW (lanes 141.61; top flops 12.57; clock 5.29)
R027,3bd258f,hre_lane,final,48,20381,0.283,0.000,,,0.083,0,,,873.60x1088.64,ring access alone: lane 26.97 mW (35.40); 286 rows at 56% put the block over its area goal
R027,3bd258f,hre_top,final,48,15617,0.401,0.000,0.753,3.512,0.094,0,,,3548.64x1421.70,ring access alone: block 127.5 mW (161.5); die 5045120 um2
R028,9d0bb61,hre_lane,final,48,19475,0.734,0.000,,,0.083,0,,,873.60x1073.52,ring access and clock gates: lane 8.54 mW; 282 rows again after gated banks lost their hold multiplexers
R028,9d0bb61,hre_top,final,48,15660,0.466,0.000,,,0.111,0,,,3548.64x1406.58,ring access and clock gates: top's own 11.08 mW; block 45.2 mW
R029,31c6080,hre_lane,signoff,48,19475,0.762,0.000,,,0.088,0,0,388750,873.60x1073.52,make signoff: gatesim fails (bridge gates) and record; 28 passed
R029,31c6080,hre_top,signoff,48,15660,0.702,0.000,,,0.079,0,0,293270,3548.64x1406.58,make signoff: gatesim 0 of 24 (lane RTL in the netlist top) and levels and record; block 45.25 mW
R030,b435b5b,hre_lane,signoff,48,19475,0.762,0.000,,,0.088,0,0,388750,873.60x1073.52,make signoff: 29 passed; record fails against the figures of 1.1
R030,b435b5b,hre_top,signoff,48,15794,0.602,0.000,,,0.093,0,0,292182,3548.64x1406.58,make signoff: mutants and rtl could not read the RTL; gatesim 24 of 24; block 47.19 mW; own checks pass
R031,59fd3f7,hre_lane,final,48,19494,0.377,0.000,,,0.096,0,,,873.60x1073.52,five tree and ECO settings; kept: lane skew 0.10 ns and ECO hold 0.05 ns; sampling spread 0.201 ns
R031,59fd3f7,hre_top,final,48,15978,0.584,0.000,,,0.143,0,,,3548.64x1406.58,kept: top ECO hold 0.10 ns (324 hold cells); flat hold +0.093 ns
R032,59fd3f7,hre_lane,release,48,19494,0.377,0.000,,,0.096,0,0,390129,873.60x1073.52,make signoff PASS from a clean clone with the lock check; lane 8.29 mW
R032,59fd3f7,hre_top,release,48,15978,0.584,0.000,,,0.143,0,0,294606,3548.64x1406.58,make signoff PASS; make handoff 24 read-back lines pass; block 46.11 mW (goal 120)
R033,5b2f317,hre_lane,mutants,48,,,,,,,,,,,survivors of 1.2 and of the patched draw traced; new tests: lane control draw 19 of 20 (was 16)
R033,5b2f317,hre_top,mutants,48,,,,,,,,,,,block control draw 16 of 20 (was 14); rate_saturation kept out of the sign-off's runs
R034,d8d456e,hre_top,gate-level,48,,,,,,,,,,,lane RTL in the top netlist passes; the R029 failure traced to random starts without a reset edge
R035,59fd3f7,hre_lane,power,48,,,,,,,,,,,power check weighs SRAM enable states by the product of pin duties: ring 0.71 mW against 2.44 mW
R036,f58af7e,hre_lane,eco,48,19596,0.404,0.000,,,0.096,0,0,391079,873.60x1073.52,functional ECO: 67 logic and 35 repair cells added; 231 nets rerouted; frozen equiv rtl pass
R037,7882431,hre_lane_eco,release,48,19596,0.404,0.000,,,0.096,0,0,391079,873.60x1073.52,make signoff PASS from a clean clone; ECO 102 cells added 231 nets; --release PASS; lane 8.30 mW
R037,7882431,hre_top_eco,release,48,15978,0.584,0.000,,,0.143,0,0,294606,3548.64x1406.58,make signoff PASS; own checks pass; handoff 24 of 24; --release PASS; block 46.16 mW (56.31 with the SRAMs' joint states)
R038,f4661bb,hre_top,gate-level,48,,,,,,,,,,,netlist lag behind RTL traced to the simulator's order in a time step; every port matches; no lag in Verilator
R039,f4661bb,hre_lane,gate-level,48,,,,,,,,,,,lane bench and gatesim inside the top's synthesized netlist: bench 15/15 gatesim 24/24 coverage 99.7/99.6 mutants 26/30 19/20
R040,f4661bb,hre_lane,decap,48,19690,0.386,0.000,,,0.105,0,0,,873.60x1073.52,decaps before detailed routing; lane 351.6 pF block 1900.9 pF; drc and lvs pass at both levels
R041,f4661bb,hre_top,handoff,48,,,,,,,,,,3548.64x1406.58,views of both modes at three corners; clk_cfg_out arc within 17 ps of flat timing; 36 read-back lines pass
R042,2d619f0,hre_top,final,48,16982,0.593,0.000,,,0.129,0,,,3548.64x1406.58,lane port registers over their lanes: lane-to-top wire 232.6 to 78.3 mm; own checks pass
R043,39e7e12,hre_lane,final,48,20152,0.293,0.000,,,0.093,0,,,873.60x1073.52,24 spare islands 336 cells; equiv rtl frozen structure pass; farthest logic 140 um
R044,58229c0,hre_lane,spare-probe,48,20150,0.293,0.000,,,,,,,873.60x1073.52,one spare at 138 um adds 0.45 to 0.49 ns at the slow corner; 3961 of 3969 setup ends hold 0.6 ns
R045,f1d6a28,hre_lane,release,48,20150,0.281,0.000,,,0.093,0,0,397767,873.60x1073.52,make signoff PASS (30) from a clean clone; frozen outline pins pin order of 1.3 pass; 336 spares; lane 8.99 mW
R045,f1d6a28,hre_top,release,48,16522,0.634,0.000,,,0.129,0,0,300428,3548.64x1406.58,make signoff PASS (31); own checks pass; lane-to-top wire 95.9 mm; block 49.10 mW (59.25 with the SRAMs' joint states)
R046,fdc9954,hre_top,bench,48,,,,,,,,,,,chains test: release 1.4 RTL and final netlists fail (222 errors); patched RTL passes (312 windows); two mutants caught
R047,f152e25,hre_lane,eco,48,20150,-1.812,-5.978,,,0.093,,0,,873.60x1073.52,metal-only change in spares: three designs miss setup (best C) and the leg budget (134 legs over 140 um); fallback 84 new cells +0.287 ns
R048,f152e25,hre_lane_eco,release,48,20234,0.274,0.000,,,0.093,0,0,398682,873.60x1073.52,make signoff PASS (30) from a clean clone; frozen against 1.4 lane and ECO goals pass (84 cells added 205 nets rerouted); not metal-only; lane 9.02 mW
R048,f152e25,hre_top_eco,release,48,16522,0.611,0.000,,,0.129,0,0,300428,3548.64x1406.58,make signoff PASS (30); --release PASS both (31); handoff 38 of 38 with mask change lists; block 49.24 mW (59.39 joint states)
R049,5e7a089,hre_lane,final,48,20578,0.491,0.000,,,0.092,0,0,,873.60x1073.52,48 spare islands (828 cells) and every logic cell within 140 um of one; placed at draw 4; changes not committed
R049,5e7a089,hre_top,final,48,17261,0.558,0.000,1.345,3.488,0.118,0,0,,3548.64x1406.58,55 spare islands (858 cells) and every logic cell within 140 um of one; changes not committed
R049,5e7a089,hre_lane,spare probe,48,,0.243,0.000,,,0.092,,,,873.60x1073.52,change of 83 cells on the spares beside the window selector: setup met; 64 of 198 legs over 140 um (longest 373 um)
R050,5e7a089,hre_lane,final,48,20154,0.425,0.000,,,0.090,0,0,,873.60x1073.52,uncommitted working tree; sampler columns and branch; side channels clear; sign-off timing group +0.471/+0.096; sampling spread 0.087 to 0.105 ns slow; window selector 1.133 ns
R050,5e7a089,hre_top,final,48,16724,0.520,0.000,1.492,3.475,0.136,0,0,,3548.64x1406.58,uncommitted working tree; top flow unchanged; sign-off timing group +0.459/+0.120; flat +0.520/+0.065; clk_lhc 3.323/0.554 ns
R051,8078be8,hre_lane,final,48,20698,0.485,0.000,,,0.093,0,0,,873.60x1073.52,integrated layout (RTL and R049 and R050 changes) after five faults fixed at their causes
R051,8078be8,hre_top,final,48,17524,0.241,0.000,,,0.118,0,0,,3548.64x1406.58,integrated layout; corridor one track short fixed with Metal5 at 0.05; lane kept at 282 rows
R052,36e10ec,hre_lane,release,48,20698,0.515,0.000,,,0.094,0,0,401334,873.60x1073.52,make signoff PASS (30) from a clean clone; frozen against release 1.5 passes; 42 islands 0 cells beyond 140 um; lane 8.67 mW
R052,36e10ec,hre_top,release,48,17524,0.453,0.000,,,0.121,0,0,309272,3548.64x1406.58,make signoff PASS (31); own checks pass; block 47.98 mW (58.13 joint states); sampling spread 0.120 ns; window selector 0.616 ns
R053,4a41af4,hre_top,final,48,17524,0.241,0.000,,,0.093,0,0,,3548.64x1406.58,release 1.6's flat setup (bridge read decoder behind a buf_1 on 936 um); block IR drop (clk_lhc trunk buffers above lane 2); clk_lhc insertion (mux 428 um from the pin) traced to the top's own layout
R054,1428e96,hre_lane,spare probe,48,20698,0.485,0.000,,,0.093,,0,,873.60x1073.52,probe routed in detail: north mapping meets the router's antenna check (four island diodes) and timing; nearest and diodes miss at two and one gate inputs; spare_probe_legs closed
R055,4a41af4,hre_lane_eco,eco,48,20698,0.075,0.000,,,0.093,,0,,873.60x1073.52,metal-only mappings A to M of release 1.7's change; M (release): 117 spares in 22 islands; 276 nets routed again; flow +0.075 ns; sign-off slack +0.492/+0.093
R056,243f8aa,hre_lane_eco,release,48,20698,0.492,0.000,,,0.093,0,0,401334,873.60x1073.52,make signoff PASS (30) from a clean clone; frozen against release 1.6's final lane with placement and base layers; 0 cells added/removed/resized/moved; 290 nets rerouted; lane 8.76 mW; mutants 90/95
R056,243f8aa,hre_top_eco,release,48,17524,0.453,0.000,,,0.121,0,0,309272,3548.64x1406.58,make signoff PASS (31); own checks pass but window-slack (stream match 0.211 ns against 0.5); flat +0.075/+0.092 (flow); block 48.35 mW (58.50 joint states)
R057,df31479,hre_lane,proof,48,,,,,,,,,,,lane mutants 28 31 104 of release 1.6 proved unseen at the block's pins from a 16-edge reset (abc pdr and smtbmc z3); every control fails; mutant 18 seen within the interface's allowance
R058,ff7593a,hre_lane_eco,eco trial,48,20698,-0.023,,,,,,0,,873.60x1073.52,window selector margin traced to new legs on drive-1 gates (worst 0.211 ns); taps n and p: worst 0.470 and 0.430 ns but 304 and 302 nets rerouted (goal 300) and a keep register at -0.023 and -0.017 ns (flow)
R059,557c038,hre_top,simulation,48,,,,,,,,,,,regression tests of the seven faults: six fail on release 1.7's RTL (ring_latency passes there); all seven pass on the mended RTL
R060,95df9ba,hre_lane,final,48,20894,0.361,0.000,,,0.095,0,0,,873.60x1073.52,trial layouts; Metal3 adjustment 0.35 cleared one-track overflow; window selector 1.046 ns (stream match); sign-off slack +0.452/+0.095
R060,95df9ba,hre_top,final,48,21953,0.597,0.000,,,0.132,0,0,,3548.64x1406.58,trial layouts; ECO scan clock step 0.25 ns; slew repair with 20% margin mended lane 3 gate SCE slew; sign-off slack +0.698/+0.129; rtl check needs the three accept queue flags under [[retimed]]
R061,55b794f,hre_lane,release,48,20894,0.452,0.000,,,0.095,0,0,405041,873.60x1073.52,make signoff PASS (30) from a clean clone; frozen against release 1.5 passes; lane 8.71 mW; mutants 90/95
R061,55b794f,hre_top,release,48,21953,0.698,0.000,,,0.129,0,0,383185,3548.64x1406.58,make signoff PASS (31); own checks pass but release-1.7-tests (ring_latency not caught on release 1.7); both equivalence proofs EQUIVALENT; block 48.97 mW (59.16 joint); handoff 36 of 36
R063,5a7cff8,hre_lane,release,48,20894,0.452,0.000,,,0.095,0,0,405041,873.60x1073.52,make signoff PASS (30) and --release PASS (31) from a clean clone; lane as in R061
R063,5a7cff8,hre_top,release,48,19229,0.315,0.000,,,0.124,0,0,348130,3548.64x1406.58,make signoff PASS (31) and --release PASS (32); own checks pass but spare-report (2 cells beyond 140 um); both equivalence proofs EQUIVALENT; block 49.19 mW (59.38 joint)
R064,5a7cff8,hre_lane,power,48,,,,,,,,,,,sign-off power check tried again at 1.6d: ring 0.722 mW against 2.456 mW from its accesses; sram_power row stays
R065,5a7cff8,hre_lane,antenna,48,,,,,,,,0,,873.60x1073.52,stricter antenna deck on the lane GDS of R063 (equal to release 1.8's): no marker
R066,c802ddc,hre_top,bench,48,,,,,,,,,,,bench run join_bounds: counter reset 11 edges after a release or fall joins no lane (JOIN_DELAY 8 now fails it); all bench runs pass on the RTL
