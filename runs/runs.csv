run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
top_place_1,bfn_top,3_place,-0.727,-7.708,-0.749,25.9,,368982,planning abstract of bfn_pfb with ideal clocks (overflow is the placer's tile share in %)
top_place_2,bfn_top,3_place,-0.440,-4.161,-0.747,25.9,,367732,newer top RTL with 4 um SRAM Metal5 straps and IR 0.65% at peak
pfb_place_1,bfn_pfb,3_place,-1.190,-802.410,-0.370,,,533636,stand-in netlist of 24251 cells whose worst path ran from scan_en to the scan enables
pfb_place_2,bfn_pfb,3_place,-0.628,-25.220,-0.370,,,1218445,first bfn_pfb RTL at 56% utilization with 7% growth allowed and no setup repair before CTS
pfb_place_3,bfn_pfb,3_place,-0.288,-1.110,-0.380,,,1068238,newer RTL with 15% growth and setup repair after detailed placement at 53% utilization
pfb_place_4,bfn_pfb,3_place,-0.089,-0.220,-0.370,3.89,,1055871,hold bands at the SRAM pins stayed empty (overflow is the placer's tile share in %)
pfb_cts_4,bfn_pfb,4_cts,-0.480,-1.140,0.050,,,,clock tree trial on pfb_place_4 with 273 hold buffers
pfb_place_5,bfn_pfb,3_place,0.001,0.000,-0.398,4.22,,1046353,RTL of 00:05 with soft hold bands and early sign-off PARTIAL (lock sdc constrained exceptions)
pfb_cts_5,bfn_pfb,4_cts,0.004,0.000,0.050,,,1142753,clock tree trial on pfb_place_5 with 206 hold buffers (hold at the fast corner)
top_place_3,bfn_top,3_place,-5.103,-202.250,-0.560,29.1,,442757,first run on the bfn_pfb views where the twiddle multiply spread over the hub
top_place_4,bfn_top,3_place,0.033,0.000,-0.652,28.7,,403951,u_ctout over the twiddle table and setup repair before CTS on the views of 01:31
pfb_place_6,bfn_pfb,3_place,0.007,0.000,-0.743,,,,RTL of 8e3fd70 (BIST abort and twiddle changes) via make ci on a clean clone at 8 threads
top_place_5,bfn_top,3_place,0.002,0.000,-0.631,,,,plain channels rounded down to 39.84 um (40.32 in top_place_4) on a die of 5467.20 x 2733.60
pfb_signoff_1,bfn_pfb,signoff,-0.304,,0.007,,0,,whole sign-off on pfb_final_8 with four checks failed and DRC and LVS clean
pfb_place_7,bfn_pfb,3_place,0.005,0.000,,,,1041947,RTL of 00:23 (BIST enable behind a reset synchronizer) synthesized again with 8261 scan flops
pfb_cts_7,bfn_pfb,4_cts,-0.020,,0.050,,,,clock tree on pfb_place_7 with 264 hold buffers and the first views for the top (00:39)
pfb_grt_7,bfn_pfb,5_1_grt,-0.220,-1.140,,0,,1150118,global route of pfb_cts_7 with 114 antenna violations repaired to 0
pfb_route_7,bfn_pfb,5_route,,,,,0,,routed again with fillers after the route (the first lost its antenna diodes to DPL-0036)
pfb_final_7,bfn_pfb,6_final,0.170,0.000,-0.220,,0,1150488,19 hold misses at SRAM A_DIN on the flow's SPEF with the flow SDC
pfb_place_8,bfn_pfb,3_place,0.015,0.000,,,,1042390,rerun of pfb_place_7 from global placement with the pfb_final_7 fixes (placed-design check PASS)
pfb_cts_8,bfn_pfb,4_cts,-0.030,,0.050,,,,428 hold buffers with 0.45 ns flow-only hold uncertainty at the SRAM clock pins
pfb_grt_8,bfn_pfb,5_1_grt,-0.200,-1.890,,0,,1152751,no hold miss and antennas repaired to 0
pfb_route_8,bfn_pfb,5_route,,,,,0,,21 min at 8 threads with two antenna rounds to 0 router and 0 antenna violations
pfb_final_8,bfn_pfb,6_final,0.126,0.000,0.003,,0,1153121,mode func on the flow's SPEF (hold 0.066 slow and 0.003 fast) with views for the top at 02:06
pfb_cts_9,bfn_pfb,4_cts,-0.030,,0.050,,,,pfb_place_8 again with a 1 ns flow-only SDC slew limit giving the same tree and hold buffers
pfb_grt_9,bfn_pfb,5_1_grt,-0.200,-1.710,,0,,1153112,30 slew misses over 1 ns repaired with no hold miss and antennas repaired to 0
pfb_route_9,bfn_pfb,5_route,,,,,0,,20 min at 8 threads to 0 router and 0 antenna violations
pfb_final_9,bfn_pfb,6_final,0.130,0.000,0.002,,0,1153488,mode func on the flow's SPEF with the clock gate of pfb_signoff_1 at +1.51 and top views at 03:43
pfb_place_10,bfn_pfb,3_place,0.059,0.000,,,,1048931,RTL of 03:42 synthesized again with the placed-design check passing
pfb_cts_10,bfn_pfb,4_cts,0.010,,0.050,,,,548 hold buffers with views for the top at 03:54
pfb_grt_10,bfn_pfb,5_1_grt,-0.470,-2.880,,0,,1161716,25 single-fanout rebuffer cells in series on one FFT path (stopped before detailed routing)
pfb_cts_11,bfn_pfb,4_cts,0.270,,0.050,,,,pfb_place_10 with 0.3 ns setup margin in the repair after the tree (CTS_SETUP_MARGIN)
pfb_grt_11,bfn_pfb,5_1_grt,-0.210,-2.530,,0,,1160233,repair without buffering moves left no rebuffer chain or hold miss and antennas at 0
pfb_route_11,bfn_pfb,5_route,,,,,0,,20 min at 8 threads with two antenna rounds (7 diodes) to 0 router and 0 antenna violations
pfb_final_11,bfn_pfb,6_final,0.373,0.000,0.009,,0,1160571,mode func on the flow's SPEF (hold 0.048 slow and 0.009 fast) with views for the top at 05:19
pfb_grt_12,bfn_pfb,5_1_grt,-0.210,-2.530,,0,,1160805,pfb_cts_11 again with CAP_MARGIN 40 after the SRAM output capacitance miss of pfb_signoff_2
pfb_route_12,bfn_pfb,5_route,,,,,0,,20 min at 8 threads with two antenna rounds to 0 router and 0 antenna violations
pfb_final_12,bfn_pfb,6_final,0.325,0.000,0.007,,0,1160805,mode func on the flow's SPEF (hold 0.044 slow and 0.007 fast) with views for the top at 06:01
pfb_signoff_2,bfn_pfb,signoff,0.265,0.000,0.007,,0,1160805,whole sign-off on pfb_final_12 failing on one SRAM address slew (0.652 ns against 0.595)
pfb_grt_13,bfn_pfb,5_1_grt,-0.210,-3.200,0.050,0,,,SLEW_MARGIN 20 on pfb_cts_11 with 31 buffers on 12 slew misses and 43 hold buffers
pfb_route_13,bfn_pfb,5_route,,,,,0,,20 min at 8 threads to 0 router and 0 antenna violations
pfb_final_13,bfn_pfb,6_final,0.330,0.000,,,0,1160950,mode flow on the flow's SPEF with views for the top at 07:52
top_place_6,bfn_top,3_place,-0.058,-0.100,,,,,top RTL synthesized again on the views of pfb_final_13 with a 1 ns flow SDC slew limit
top_cts_6,bfn_top,4_cts,-0.500,-10.327,0.044,,,,stock tree (clusters of 8 and 100 um) with clk registers at 4.61 to 6.47 ns
top_cts_7,bfn_top,4_cts,-0.500,-6.459,0.047,,,,clusters of 8 with buffers every 200 um and balanced levels (clk registers 4.47 to 6.23 ns)
top_cts_8,bfn_top,4_cts,-0.627,-1.829,0.050,,,,no sink clusters and SRAM clocks rehung 0.8 ns ahead (clk registers 3.73 to 4.87 ns)
top_cts_9,bfn_top,4_cts,0.240,0.000,0.050,,,,own trunk to a spine tap and a hub tap whose global route stalled in SRAM input hold repair
top_cts_10,bfn_top,4_cts,0.240,0.000,0.050,,,,as top_cts_9 plus a buffer at each SRAM's clock pins 0.9 ns ahead (438 hold buffers)
top_grt_10,bfn_top,5_1_grt,0.052,0.000,0.050,0,,,no overflow with 114 slew and 69 hold buffers and antennas repaired to 0
pfb_signoff_3,bfn_pfb,signoff,0.269,0.000,0.008,,0,991121,whole sign-off on pfb_final_13 with --record giving SIGNOFF PASS
top_route_10,bfn_top,5_route,,,,,0,,routed again with four antenna rounds after two left one scan net over the Metal2 ratio
top_final_10,bfn_top,6_final,0.060,0.000,,,0,485985,flow report on its SPEF with the partition GDS of pfb_final_13 merged
top_signoff_1,bfn_top,signoff,-0.659,,-0.095,,0,485985,whole sign-off on top_final_10 failing setup and hold and SRAM pin slew and capacitance
top_cts_11,bfn_top,4_cts,0.130,0.000,0.150,,,,top_r2 without the scan ports' flow multicycle and with 0.15 ns hold margin (1114 hold buffers)
top_grt_11,bfn_top,5_1_grt,0.182,0.000,0.150,0,,,0.35 ns setup margin (-0.168 against it) with 54 hold buffers and a second slew repair
top_final_11,bfn_top,6_final,-0.180,-0.180,,,0,,flow report on its SPEF with 0 router and 0 antenna violations
top_signoff_2,bfn_top,signoff,-0.550,,-0.016,,0,498844,whole run on top_final_11 failing crossings and clocks and setup -0.550 at the twiddle rows
top_eco_3,bfn_top,6_final,0.330,0.000,,,0,,eco.tcl on top_final_11 judged by sign-off slack electrical and clocks only (hold +0.063)
top_cts_12,bfn_top,4_cts,0.140,0.000,0.150,,,,top_r4 with the chain-end pattern fixed and 6 leaf nets over 400 um split (970 hold buffers)
top_grt_12,bfn_top,5_1_grt,0.190,0.000,0.150,0,,,184 hold buffers and no overflow
top_eco_4,bfn_top,6_final,0.530,0.000,,,0,,eco.tcl at 0.5 ns margin took top_final_12 from +0.48 and hold -0.03 to +0.53 with no hold miss
top_signoff_3,bfn_top,signoff,0.322,,0.067,,0,496748,whole run on top_eco_4 failing on a stale slack row and one SRAM BIST address slew (2.16 ns)
top_eco_5,bfn_top,6_final,0.530,0.000,,,0,,second slew repair after setup left the SRAM BIST address at 1.94 ns (buffer legalized 250 um away)
top_eco_6,bfn_top,6_final,0.580,0.000,,,0,497757,slew repair on the placement estimate after legalizing fixed the BIST address slew (flow +0.58)
top_signoff_5,bfn_top,signoff,0.366,,0.058,,0,497757,whole run with --record on top_eco_6 failing only clocks (155.8 ps against 150 ps at 3 registers)
top_eco_7,bfn_top,6_final,0.410,0.000,,,0,498220,eco.tcl with far leaf sinks buffered on 9 nets over 400 um from their driver (flow +0.41)
top_signoff_6,bfn_top,signoff,0.363,,0.075,,0,498220,whole run with --record on top_eco_7 failing on SRAM BIST address slew (0.700 ns against 0.595)
top_eco_8,bfn_top,6_final,0.410,0.000,,,0,,eco.tcl with a routed slew round in the session that buffered BIST address bits 0 and 5
top_signoff_7,bfn_top,signoff,0.363,,0.075,,1,,whole run on top_eco_8 failing routing and drc after the ECO's extraction dropped patch wires
top_eco_9,bfn_top,6_final,0.420,0.000,,,0,498329,eco.tcl then eco_slew.tcl on the final SPEF buffered BIST address bits 0 and 5 (flow +0.42)
top_signoff_8,bfn_top,signoff,0.369,,0.080,,0,498329,whole run with --record on top_eco_9 giving SIGNOFF PASS on 30 checks
make_signoff_1,both,signoff,0.313,,0.069,,0,494448,make signoff from a clean checkout of deeb34d with the top failing clocks (209.9 ps) and record
top_eco_ck,bfn_top,6_final,,,,,0,,eco_slew.tcl with the register clock pin check put 4 clock buffers on the make_signoff_1 top
top_ck_timing,bfn_top,signoff,0.324,,0.069,,0,,partial sign-off of clocks slack electrical and routing on top_eco_ck with all four passing
top_cts_13,bfn_top,4_cts,-0.403,-0.969,0.150,,,,register clusters with the partitions on the tree: scan_out from u_pfb2 misses
top_cts_14,bfn_top,4_cts,-0.194,-0.388,0.150,,,,partition clock pins hung 0.7 ns ahead: scan_out[5] still short
top_cts_15,bfn_top,4_cts,-0.099,-0.099,0.148,,,,lead 0.85 ns and fclk tck clusters: no register clock pin over 150 ps
top_grt_15,bfn_top,5_1_grt,-0.151,,,0,,,global route of top_cts_15 with 138 hold buffers and no overflow
top_eco_10,bfn_top,6_final,,,,,,,ECO on top_cts_15 stopped: one scan input net over the Metal2 ratio after 4 diode rounds
top_eco_11,bfn_top,6_final,0.023,,0.069,,,,ECO again with jumper rounds: antennas clean and final report in func mode
pfb_final_dio,bfn_pfb,6_final,0.236,,0.018,,,,SRAM input diodes on the clean rebuild's tree: final report in func mode
pfb_antenna_dio,bfn_pfb,antenna,,,,,,,strict antenna check on pfb_final_dio: 2 nets over 200 at the turned SRAM (218.8 and 200.8)
make_signoff_2,both,signoff,-0.062,,,,,,clean checkout of 51be758 stopped after the partition failed design slack and electrical
pfb_final_t2,bfn_pfb,6_final,0.223,,0.047,,,,hold repair on the platform fast view: flat timing passes under both Liberty revisions
make_signoff_3,both,signoff,0.166,,0.048,,0,,clean checkout of 55e07ae: partition SIGNOFF PASS; top FAIL as its sign-off started before the partition passed
release_pfb_1,bfn_pfb,signoff,0.166,,0.048,,0,,signoff --release on the make_signoff_3 partition: SIGNOFF PASS with release true
ci_e1e7aa3,both,ci,,,,,,,clean-clone make ci with an empty HOME: passed in 11 minutes
make_signoff_4,both,signoff,0.166,,0.048,,0,,clean checkout of e1e7aa3: SIGNOFF PASS at both levels and every own check passes
release_pfb_2,bfn_pfb,signoff,0.166,,0.048,,0,,signoff --release on the make_signoff_4 partition: SIGNOFF PASS with release true
release_top_1,bfn_top,signoff,0.195,,0.056,,0,,signoff --release on the make_signoff_4 top: SIGNOFF PASS with release true
top_rebuild_1,bfn_top,signoff,0.195,,0.056,,0,,top rebuilt from a clean clone of 95ff33f with make_signoff_4 partition: identical DEF and record passes
top_views_1,bfn_top,signoff,0.219,,0.096,,,,top closed on the partition's corner-scaled views: sign-off passes all but antenna (one scan input at 200.49 after its diode)
ci_7978c16,both,ci,,,,,,,clean-clone make ci with an empty HOME: passed in 16 minutes beside other runs
make_signoff_5,both,signoff,0.166,,0.048,,0,,"clean clone of 6e8bb44 moved to f69e277 before the top's ECO: SIGNOFF PASS at both levels with lock; the top recorded its figures (setup +0.219 ns, hold +0.096 ns)"
make_signoff_6,both,signoff,0.166,,0.048,,0,,clean clone of abbef3f with SIGNOFF_RECORD unset: SIGNOFF PASS at both levels with lock and record (15 of 15; 16 of 16; top setup +0.219 ns hold +0.096 ns); all 20 steps and make handoff pass
eco_tdo_en_1,bfn_top_eco,signoff,0.219,,0.096,,0,,TDO enable ECO on the make_signoff_6 top: 4 cells on filler sites and 28 nets rerouted; sign-off passed all but frozen (pin order and clock tree; now listed) and record
make_signoff_7,all,signoff,0.166,,0.048,,0,,clean clone of 5d9601c moved to ffa7544 before the ECO's build with SIGNOFF_RECORD=bfn_top_eco: SIGNOFF PASS for bfn_pfb and bfn_top (record checked) and bfn_top_eco (recorded); all 24 steps and make handoff pass
ci_fe69971,all,ci,,,,,,,clean-clone .ci/run with an empty HOME: passed in 995 s beside the partition build of make_signoff_8; the ECO level's function checks now run beside the top's
make_signoff_8,all,signoff,0.166,,0.048,,0,,clean clone of fe69971 with SIGNOFF_RECORD unset: SIGNOFF PASS for bfn_pfb (record 15 of 15) and bfn_top (16 of 16) and bfn_top_eco (frozen 7 of 7 goals 7 of 7 record 16 of 16); all 24 steps and make handoff pass; final DEFs identical to make_signoff_7
ci_9f8f420,all,ci,,,,,,,clean-clone .ci/run with an empty HOME: passed in 1221 s beside the fill levels' development runs (sign-off of bfn_pfb_fill and the top fill build); adds lock design and --early of both fill levels
fill_measure_1,both,density,,,,,,,kit's density deck on the 1.1 GDS (partition 40 markers; top 391 and TopMetal2 70.04%); sign-off's extraction ignores dbFill (51944 nets unchanged); clearance 0.42/1.0/2.0 um on the partition
pfb_fill_1,bfn_pfb_fill,signoff,0.123,0.000,0.037,,1,1010160,fill level of the partition: SIGNOFF OPEN on TM2.c only (pending); 650 cells added 327 nets rerouted; slack with fill from the fill timing check (sign-off without fill +0.168/+0.048); Metal2 to Metal5 37 to 50%
top_fill_1,bfn_top_fill,fill,0.044,0.000,0.083,,,,fill level of the top built on pfb_fill_1's views; setup with fill +0.044 ns under 0.1.3 and -0.120 ns under 0.1.4 in flat timing (pending); sign-off run partial and unfinished at landing
pfb_fill_2,bfn_pfb_fill,signoff,0.215,0.000,0.044,,1,1011460,fill level of the partition with the timing repair ahead of the decaps (72 cells added 14 resized); SIGNOFF OPEN on TM2.c only (pending); slack with fill from the fill timing check (sign-off without fill +0.271/+0.057); flat timing with fill passes both revisions (0.1.4 setup +0.120 hold +0.003)
top_fill_2,bfn_top_fill,signoff,0.200,0.000,0.096,,7168,473938,fill level of the top rebuilt with narrowed supply pins and the timing repair on pfb_fill_2's views; TopMetal2 53.44% and density check PASS; flat timing with fill PASS (setup +0.047 hold +0.003); SIGNOFF FAIL on drc and lvs inside the partitions that follow from the partition's open TM2.c (now pending); view-arcs fails at both fill levels (pending)
ci_98d10ed,all,ci,,,,,,,clean-clone .ci/run with an empty HOME: passed in 613 s beside the top fill level's sign-off
make_signoff_9,all,signoff,,,,,,,make signoff from a clean clone of 9c075ff stopped in build-pfb-fill (klayout.lyt missing in an empty build); resumed in the same clone on e12633b: fill levels rebuilt identical by MD5 to pfb_fill_2 and top_fill_2; bfn_pfb PASS; bfn_pfb_fill and bfn_top_fill OPEN on the listed items with record 15 of 15 and 16 of 16; signoff-eco killed for memory beside the filled top; not a release run
make_signoff_10,all,signoff,,,,,,,make signoff from a clean clone of the release commit 3353a93 with SIGNOFF_RECORD unset: bfn_pfb/bfn_top/bfn_top_eco PASS; bfn_pfb_fill and bfn_top_fill OPEN on the listed items with record 15 of 15 and 16 of 16; all final DEFs identical by MD5 to the development builds; own checks pass but view-arcs (listed); antenna-top PASS in 57 min; 7 h 27 min, exit 2 from view-arcs alone; make handoff PASS 27 files
top_mends_2,bfn_top,signoff,0.325,0,0.033,,0,469832,"top laid out from the mended sources (patched copy with tdo_en): SIGNOFF PASS, 30 checks, figures recorded; detailed routing 0 violations; fill level on it frozen 7 of 7 (351 added, 1 resized, 1 moved)"
top_mends_2_fill,bfn_top_fill,signoff,0.201,0,0.056,,7168,,"fill level on the mended top: SIGNOFF OPEN on the listed drc and lvs items and levels, 28 passed, figures recorded; fill timing, grid report, current density, clock arrival pass; view-arcs fails (listed); flat timing fails in shift mode (rst_n into the partitions, -0.716 ns) and hold -0.010 ns under Liberty 0.1.4, listed"
top_mends_3,bfn_top,signoff,0.348,0,0.031,0,0,480947,"top with rst_n bounded to the partition pins at 5.1 ns in the flow and hold margin 0.17 ns: SIGNOFF PASS, figures recorded; its fill level's sign-off stopped unfinished (frozen failed on 7 moved resized cells); superseded by top_mends_4"
top_mends_4,bfn_top,signoff,0.250,0,0.107,0,0,475649,"top from the copy with the handshake mend, every level rebuilt from committed files: bfn_pfb PASS, bfn_pfb_fill OPEN on TM2.c, bfn_top SIGNOFF PASS with 30 checks, figures recorded; crossing-sim PASS 17,536 points at TCK 100 to 400 ns"
top_mends_4_fill,bfn_top_fill,signoff,0.179,0,0.107,,7168,479874,"fill level on the top_mends_4 top: SIGNOFF OPEN on the listed drc and lvs items and levels, 28 passed, frozen 7 of 7, goals 8 of 8, figures recorded; fill timing, grid report, current density, clock arrival, scan and netlist runs, handoff pass; view-arcs fails (listed); flat timing passes in shift mode and fails in hold -0.011 ns under Liberty 0.1.4 (listed)"
