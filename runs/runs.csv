run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
top_place_1,bfn_top,3_place,-0.727,-7.708,-0.749,25.9,,368982,planning abstract of bfn_pfb; pre-CTS ideal clocks; overflow is the placer's share of overflowed tiles in %; SRAM Metal5 strap at 92% of the EM limit (114% before the double-counted power was fixed)
top_place_2,bfn_top,3_place,-0.440,-4.161,-0.747,25.9,,367732,newer top RTL resynthesized; SRAM Metal5 straps 4 um; IR 0.65% at peak; EM PASS at 1.25x; TM2.bR PASS; early PARTIAL with sdc constrained exceptions passed
pfb_place_1,bfn_pfb,3_place,-1.190,-802.410,-0.370,,,533636,stand-in netlist of 24251 cells; worst path scan_en to the scan enables; -0.20 once test controls are multicycle in the flow mode; pre-CTS ideal clocks
pfb_place_2,bfn_pfb,3_place,-0.628,-25.220,-0.370,,,1218445,first bfn_pfb RTL (51933 cells after synthesis); utilization 56% with 7% growth allowed; no setup repair before CTS
pfb_place_3,bfn_pfb,3_place,-0.288,-1.110,-0.380,,,1068238,newer RTL; 15% growth allowed and setup repair after detailed placement; utilization 53%
pfb_place_4,bfn_pfb,3_place,-0.089,-0.220,-0.370,3.89,,1055871,RTL of 23:57; utilization 52.5%; hold bands at the SRAM pins stayed empty; overflow is the placer's share of overflowed tiles in %
pfb_cts_4,bfn_pfb,4_cts,-0.480,-1.140,0.050,,,,clock tree trial on pfb_place_4; SDC read again with reference pins; 273 hold buffers
pfb_place_5,bfn_pfb,3_place,0.001,0.000,-0.398,4.22,,1046353,RTL of 00:05; soft hold bands; utilization 52.1%; floorplan check PASS; early sign-off PARTIAL with lock sdc constrained exceptions passed
pfb_cts_5,bfn_pfb,4_cts,0.004,0.000,0.050,,,1142753,clock tree trial on pfb_place_5; 206 hold buffers; hold slack at the fast corner
top_place_3,bfn_top,3_place,-5.103,-202.250,-0.560,29.1,,442757,first run on the bfn_pfb views (1752.48 x 1168.02 um; die 5467.92 x 2733.96); top RTL of 00:23; grid of the planning abstract rescaled; worst path the twiddle multiply spread over the hub; IR 1.71% at 550 mW peak; EM FAIL (west tap landings 10 um; u_ctin Metal4 bar 139.5%); TM2.bR PASS
top_place_4,bfn_top,3_place,0.033,0.000,-0.652,28.7,,403951,views of 01:31; top RTL of 01:41 (bfn_twid.v; same figures with that of 01:27); u_ctout over the twiddle table; TopMetal1 12 um; TopMetal2 24 um at 60 um; setup repair before CTS; scan chains 8 to 10 by clock; IR 1.13% at 550 mW; EM PASS at 1.25x; TM2.bR PASS; early PARTIAL with lock sdc constrained exceptions passed
pfb_place_6,bfn_pfb,3_place,0.007,0.000,-0.743,,,,RTL of commit 8e3fd70 (BIST abort and twiddle changes); clean clone through make ci at 8 threads; hold before the clock tree is repaired later
top_place_5,bfn_top,3_place,0.002,0.000,-0.631,,,,plain channels rounded down to 39.84 um (40.32 in top_place_4); die 5467.20 x 2733.60; IR 1.13% VDD and 1.04% VSS at an estimated 550 mW; EM PASS at 1.25x (worst Metal4 SRAM bar 94.6%); TM2.bR PASS
pfb_signoff_1,bfn_pfb,signoff,-0.304,,0.007,,0,,"whole sign-off on pfb_final_8: DRC and LVS clean; failed design (macros list), gatesim (assertions before reset), slack (FFT bank clock-gate enables), record"
pfb_place_7,bfn_pfb,3_place,0.005,0.000,,,,1041947,RTL of 00:23 (BIST enable behind a reset synchronizer); synthesized again; 8261 scan flops; global_connect after each repair; placed-design check PASS
pfb_cts_7,bfn_pfb,4_cts,-0.020,,0.050,,,,clock tree on pfb_place_7; 264 hold buffers; first views for the top written from it at 00:39
pfb_grt_7,bfn_pfb,5_1_grt,-0.220,-1.140,,0,,1150118,layer adjustments 0.65/0.50/0.15/0.15 in PRE_GLOBAL_ROUTE_TCL; 103 port diodes; -0.77 before the repair of the step; no hold miss; 114 antenna violations repaired to 0
pfb_route_7,bfn_pfb,5_route,,,,,0,,fillers placed before the route left no room for the diodes of the antenna repair after it (DPL-0036); routed again with fillers after it; 0 router and 0 antenna violations
pfb_final_7,bfn_pfb,6_final,0.170,0.000,-0.220,,0,1150488,flow SDC on the flow's SPEF; 19 hold misses at SRAM A_DIN; scan port buffers without parasitics (bracketed names); 1 capacitance miss at an SRAM output
pfb_place_8,bfn_pfb,3_place,0.015,0.000,,,,1042390,pfb_place_7 netlist and floorplan; rerun from global placement with bracket-free scan buffer names and CAP_MARGIN 20; placed-design check PASS
pfb_cts_8,bfn_pfb,4_cts,-0.030,,0.050,,,,0.45 ns flow-only hold uncertainty at the SRAM clock pins; 428 hold buffers
pfb_grt_8,bfn_pfb,5_1_grt,-0.200,-1.890,,0,,1152751,no hold miss; antennas repaired to 0
pfb_route_8,bfn_pfb,5_route,,,,,0,,21 min at 8 threads; two antenna rounds after the route; 0 router and 0 antenna violations
pfb_final_8,bfn_pfb,6_final,0.126,0.000,0.003,,0,1153121,mode func on the flow's SPEF; hold 0.066 slow and 0.003 fast; views for the top from it at 02:06
pfb_cts_9,bfn_pfb,4_cts,-0.030,,0.050,,,,pfb_place_8 again with a 1 ns flow-only slew limit in the SDC; same tree and hold buffers
pfb_grt_9,bfn_pfb,5_1_grt,-0.200,-1.710,,0,,1153112,30 slew misses over 1 ns repaired; no hold miss; antennas repaired to 0
pfb_route_9,bfn_pfb,5_route,,,,,0,,20 min at 8 threads; 0 router and 0 antenna violations
pfb_final_9,bfn_pfb,6_final,0.130,0.000,0.002,,0,1153488,mode func on the flow's SPEF; clock gate of pfb_signoff_1 at +1.51; views for the top from it at 03:43
pfb_place_10,bfn_pfb,3_place,0.059,0.000,,,,1048931,RTL of 03:42 (FFT bank enables a cycle ahead; SRAM wrapper access flag reset); synthesized again (37216 cells); 8289 scan flops; die 1753.44 x 1168.02; placed-design check PASS
pfb_cts_10,bfn_pfb,4_cts,0.010,,0.050,,,,548 hold buffers; views for the top from it at 03:54
pfb_grt_10,bfn_pfb,5_1_grt,-0.470,-2.880,,0,,1161716,25 single-fanout rebuffer cells in series on one FFT path; repair's own figure -0.11; stopped before detailed routing; variants in pfb_grt_10.rst
pfb_cts_11,bfn_pfb,4_cts,0.270,,0.050,,,,pfb_place_10 with 0.3 ns setup margin in the repair after the tree (CTS_SETUP_MARGIN)
pfb_grt_11,bfn_pfb,5_1_grt,-0.210,-2.530,,0,,1160233,repair without buffering moves; no rebuffer chain; no hold miss; antennas repaired to 0
pfb_route_11,bfn_pfb,5_route,,,,,0,,20 min at 8 threads; two antenna rounds after the route (7 diodes); 0 router and 0 antenna violations
pfb_final_11,bfn_pfb,6_final,0.373,0.000,0.009,,0,1160571,mode func on the flow's SPEF; hold 0.048 slow and 0.009 fast; views for the top from it at 05:19
pfb_grt_12,bfn_pfb,5_1_grt,-0.210,-2.530,,0,,1160805,pfb_cts_11 again with CAP_MARGIN 40 after the SRAM output capacitance miss of pfb_signoff_2; 22 buffers on 26 nets
pfb_route_12,bfn_pfb,5_route,,,,,0,,20 min at 8 threads; two antenna rounds after the route; 0 router and 0 antenna violations
pfb_final_12,bfn_pfb,6_final,0.325,0.000,0.007,,0,1160805,mode func on the flow's SPEF; hold 0.044 slow and 0.007 fast; views for the top from it at 06:01
pfb_signoff_2,bfn_pfb,signoff,0.265,0.000,0.007,,0,1160805,whole sign-off on pfb_final_12: FAIL on a stale pending slack row and one SRAM address slew (0.652 ns against 0.595) at the slow corner; record open; DRC and LVS clean; gatesim passed
pfb_grt_13,bfn_pfb,5_1_grt,-0.210,-3.200,0.050,0,,,pfb_cts_11 again with SLEW_MARGIN 20 after the SRAM address slew of pfb_signoff_2; 12 slew misses repaired with 31 buffers; 43 hold buffers
pfb_route_13,bfn_pfb,5_route,,,,,0,,20 min at 8 threads; 0 router and 0 antenna violations
pfb_final_13,bfn_pfb,6_final,0.330,0.000,,,0,1160950,mode flow on the flow's SPEF; the flow's report counts 8 antenna diodes as fanout on one FFT net (sign-off does not); views for the top from it at 07:52
top_place_6,bfn_top,3_place,-0.058,-0.100,,,,,current top RTL synthesized again on the views of pfb_final_13; die 5470.08 x 2735.04; flow SDC with a 1 ns slew limit
top_cts_6,bfn_top,4_cts,-0.500,-10.327,0.044,,,,stock tree (clusters of 8; 100 um); clk registers 4.61 to 6.47 ns; 1605 hold buffers; runs/top_cts.rst
top_cts_7,bfn_top,4_cts,-0.500,-6.459,0.047,,,,clusters of 8; buffers every 200 um; balanced levels; clk registers 4.47 to 6.23 ns; 1503 hold buffers
top_cts_8,bfn_top,4_cts,-0.627,-1.829,0.050,,,,no sink clusters; SRAM clocks rehung 0.8 ns ahead; clk registers 3.73 to 4.87 ns; 920 hold buffers
top_cts_9,bfn_top,4_cts,0.240,0.000,0.050,,,,own trunk to a spine tap and a hub tap; 14 balancing stages; clk registers 4.39 to 4.68 ns; 437 hold buffers; global routing stopped in hold repair at SRAM inputs after 40 min
top_cts_10,bfn_top,4_cts,0.240,0.000,0.050,,,,as top_cts_9 with a local buffer in front of each SRAM's clock pins (0.9 ns ahead); 438 hold buffers
top_grt_10,bfn_top,5_1_grt,0.052,0.000,0.050,0,,,no overflow (Metal2 16% Metal3 21%); 114 slew buffers; 69 hold buffers at SRAM inputs; 229 port and 172 partition-output diodes; antennas repaired to 0
pfb_signoff_3,bfn_pfb,signoff,0.269,0.000,0.008,,0,991121,"whole sign-off on pfb_final_13 with --record: SIGNOFF PASS; IR 0.038% of 0.4%; EM 17.1% of the bar (make em-pfb); 64 min at -j 4"
top_route_10,bfn_top,5_route,,,,,0,,detailed routing 1 min at 8 threads; one scan net left over the Metal2 antenna ratio after two rounds; routed again with four rounds: 0 router and 0 antenna violations
top_final_10,bfn_top,6_final,0.060,0.000,,,0,485985,flow report on its SPEF; partition GDS of pfb_final_13 merged
top_signoff_1,bfn_top,signoff,-0.659,,-0.095,,0,485985,"whole sign-off on top_final_10 (extra DRC rules left out): FAIL; 18 checks only on stale open-item rows; real misses: setup -0.312 (twiddle) and -0.659 (scan_out in func), hold -0.095 at column pins, one SRAM pin slew and one SRAM output capacitance; DRC 0, LVS pass; IR 0.70% of 1.2%; 303.7 mW"
top_cts_11,bfn_top,4_cts,0.130,0.000,0.150,,,,top_r2: synthesized and placed again without the scan ports' flow multicycle; hold margin 0.15; 1114 hold buffers
top_grt_11,bfn_top,5_1_grt,0.182,0.000,0.150,0,,,setup margin 0.35 at global routing (-0.168 against it); 54 hold buffers in 12 min; second slew and capacitance repair after them
top_final_11,bfn_top,6_final,-0.180,-0.180,,,0,,flow report on its SPEF; 0 router and 0 antenna violations
top_signoff_2,bfn_top,signoff,-0.550,,-0.016,,0,498844,"whole run on top_final_11: FAIL; 26 passed; crossings (chain 10 ended on a synchronizer's first stage: the stitch's name pattern missed escaped brackets); clocks (leaf slew 179 ps at typical on a 1.2 mm spine leaf net); setup -0.550 at the twiddle rows; hold -0.016 at a partition scan input; SRAM pin slew; scan_out paths now pass; IR 0.70%; DRC 0; LVS pass"
top_eco_3,bfn_top,6_final,0.330,0.000,,,0,,"flow/top/eco.tcl on top_final_11 (setup margin 0.3): flow +0.33 and no hold miss; sign-off timing only (--only slack,electrical,clocks): setup -0.075 at 1 endpoint, hold +0.063, two SRAM BIST enables at 1.07 ns slew against 1 ns, leaf clock slew as top_signoff_2"
top_cts_12,bfn_top,4_cts,0.140,0.000,0.150,,,,top_r4: placed again with the fixed chain-end pattern (chain 10 ends on u_ofifo.u_rd_rst_sync.sync_q[1]); 6 leaf nets over 400 um split; 970 hold buffers
top_grt_12,bfn_top,5_1_grt,0.190,0.000,0.150,0,,,184 hold buffers; no overflow
top_eco_4,bfn_top,6_final,0.530,0.000,,,0,,"eco.tcl (setup margin 0.5) on top_final_12 (flow +0.48, hold -0.03): flow +0.53, no hold miss"
top_signoff_3,bfn_top,signoff,0.322,,0.067,,0,496748,"whole run on top_eco_4: FAIL on a stale open-item row for slack, which passed (+0.322 setup, +0.067 hold); open: SRAM BIST address slew 2.16 ns against 0.595 (setup repair removed its buffer after the slew repair); crossings, clocks (133.7 ps), DRC, LVS, levels pass; IR 0.70%; 303.1 mW"
top_eco_5,bfn_top,6_final,0.530,0.000,,,0,,"eco.tcl with a second slew repair after setup repair: flow +0.53; the SRAM BIST address still at 1.94 ns slew (a wire buffer legalized 250 um away); its sign-off run (top_signoff_4) was stopped"
top_eco_6,bfn_top,6_final,0.580,0.000,,,0,497757,"eco.tcl with slew repair on the placement estimate after legalizing: flow +0.58, no hold miss, BIST address slew repaired"
top_signoff_5,bfn_top,signoff,0.366,,0.058,,0,497757,"whole run with --record on top_eco_6: FAIL on clocks only (clock pin slew 155.8 ps at typical against 150 ps at 3 registers whose leaf buffer stands 700 to 940 um away); 29 checks pass incl. DRC, LVS, slack, electrical, crossings, levels; IR 0.70%; EM 51.6% of the bar; 303.1 mW"
top_eco_7,bfn_top,6_final,0.410,0.000,,,0,498220,"eco.tcl with far leaf sinks buffered (9 nets over 400 um from their driver): flow +0.41, no hold miss"
top_signoff_6,bfn_top,signoff,0.363,,0.075,,0,498220,"whole run with --record on top_eco_7: FAIL on electrical (A_BIST_ADDR[0] and B_BIST_ADDR[0] of u_cto.u_ctout.u_mem at 0.700 ns against 0.595 ns) and on a stale open-item row for clocks, which passed (138.5 ps); DRC, LVS, slack, crossings, levels pass; IR 0.70%; EM 51.6% of the bar; 303.4 mW"
top_eco_8,bfn_top,6_final,0.410,0.000,,,0,,"eco.tcl on top_final_12 with a routed slew round inside it: extraction found BIST address bits 0 and 5 of u_cto.u_ctout.u_mem at 0.631 and 0.532 ns (bar 0.476), one round buffered both (4 cells, 6 nets) and met the bar; flow +0.41, no hold miss"
top_signoff_7,bfn_top,signoff,0.363,,0.075,,1,,"whole run on top_eco_8: FAIL on routing (Metal2 spacing 1, minimum area 8166 Metal2, 1240 Metal3, 434 Metal4) and drc (one M2.b at 4649.39 368.97); the ECO's in-session extraction had dropped the router's patch wires before the database was written; electrical (SRAM pin slew), slack, clocks, crossings, LVS, IR pass"
top_eco_9,bfn_top,6_final,0.420,0.000,,,0,498329,"eco.tcl on top_final_12, then eco_slew.tcl on the final report's SPEF: round 1 buffered BIST address bits 0 and 5 of u_cto.u_ctout.u_mem (0.631 and 0.532 ns; 4 cells, 6 nets), round 2 found no SRAM input over 0.476 ns; flow +0.42, no hold miss"
top_signoff_8,bfn_top,signoff,0.369,,0.080,,0,498329,"whole run with --record on top_eco_9: SIGNOFF PASS, 30 checks (DRC without the kit's extra rules, LVS, routing, electrical, slack in every mode and corner, clocks 138.4 ps, crossings, IR 0.70%, levels); 303.35 mW"
make_signoff_1,both,signoff,0.313,,0.069,,0,494448,"make signoff from a clean checkout of deeb34d in one invocation (empty HOME): partition rebuilt and SIGNOFF PASS (setup +0.221, hold +0.027); top rebuilt (its slew stage buffered 6 SRAM inputs) and FAIL on clocks (209.9 ps at 11 register clock pins at typical against 150 ps) and on record (excepted endpoints 1826 against 1832 in the record of another layout); all 10 own checks pass (flat timing setup +0.246, hold +0.030; scan shift; netlist BIST and TAP; em-top 51.3%, em-pfb 17.1%); 205 min at 8 threads, exit status 2"
top_eco_ck,bfn_top,6_final,,,,,0,,"eco_slew.tcl with the register clock pin check (0.16 ns) on the routed top of make_signoff_1: 13 register clock pins over the bar on 4 leaf nets got 4 clock buffers; the second round found none"
top_ck_timing,bfn_top,signoff,0.324,,0.069,,0,,"signoff --only clocks,slack,electrical,routing on top_eco_ck: PARTIAL, all 4 pass (clock pin slew 121.9 ps at typical); no whole run"
