run,date,commit,source,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
slice-p1,2026-12-25,40bd707,working tree,hhd_slice,place,-0.1311,-0.2897,-0.0066,,,11663,,first placement on the slice RTL and its func constraints; scan_out[3] 150 um from the last flop of its chain
slice-p2,2026-12-25,40bd707,working tree,hhd_slice,place,-0.1137,-0.3556,-0.0064,,,11662,,chains end at the east side of their bands; the scan_out[3] wire still unbuffered
slice-p3,2026-12-25,40bd707,working tree,hhd_slice,place,-0.2122,-1.0675,-0.0065,,,11699,,design repair with a 50 um wire limit strings small buffers on scan_out[3]; dropped
slice-p4,2026-12-25,5ab5489,working tree,hhd_slice,place,0.0209,0.0000,-0.0079,,,11856,53249,setup repair after detailed placement
slice-c1,2026-12-25,5ab5489,working tree,hhd_slice,clock,-0.1212,-5.1535,0.0022,,,12193,55302,first clock tree; port delays still count from the ideal clock
slice-c2,2026-12-25,f0f2800,working tree,hhd_slice,clock,0.0123,0.0000,0.0065,,,12089,54386,constraints read again after the tree; setup and hold at SS only
slice-p5,2026-12-25,ec9033a,working tree,hhd_slice,place,0.0211,0.0000,-0.0066,,,11914,53613,placement of the current RTL; ideal clocks; 50497 cells and 13768 flops from synthesis
cluster-p1,2026-12-25,e2875c8,working tree,hhd_cluster,place,-0.2847,-86.3577,0.0222,,,,,first top placement on the func constraints; slice outline from the slice placement; slices without timing arcs (spine only); FIFO and handshake exceptions lost in the scan swap
cluster-p2,2026-12-25,e2875c8,working tree,hhd_cluster,place,-0.0111,-0.0845,0.0234,,,6131,32452,scan swap before the constraints as in 4c4d4da but without its setup repair; spine only
cluster-p3,2026-12-25,4c4d4da,working tree,hhd_cluster,place,0.0565,0.0000,0.0233,0,,6146,32504,setup repair after detailed placement; spine only; overflow from a trial global route
cluster-p4,2026-12-25,4c4d4da,working tree,hhd_cluster,place,0.0349,0.0000,0.0241,,,6286,33484,as cluster-p3 with a slice timing model written from the slice clock-tree database (estimate)
cluster-g2,2026-12-25,4c4d4da,working tree,hhd_cluster,place,0.0554,0.0000,0.0211,0,,6160,32652,spine 32.4 um wide instead of 43.2; trial global route tightest at 92% against 85%; kept 43.2
slice-s6,2026-12-25,9bee1e3,working tree,hhd_slice,synth,,,,,,10643,51556,trial synthesis with ROWS = 6; 13768 flops; 19.7% SLVT; 10 SRAMs
slice-s7,2026-12-25,9bee1e3,working tree,hhd_slice,synth,,,,,,11986,58095,trial synthesis with ROWS = 7; 15146 flops; 22.4% SLVT; 11 SRAMs; nearest 68000 so taken
slice-p6,2026-12-25,3faaa3b,working tree,hhd_slice,place,0.0213,0.0000,-0.0083,,,13551,61367,ROWS = 7 in the two-column floorplan; core raised to a column of six; 48.4% utilization
slice-p7,2026-12-25,9bee1e3,working tree,hhd_slice,place,0.0168,0.0000,-0.0092,,,13575,61644,ROWS = 7 in three columns of 4 4 3 at 62.0%; channels of 14.04 um of rows
slice-c3,2026-12-25,9bee1e3,working tree,hhd_slice,clock,0.0115,0.0000,0.0070,,,13799,62402,clock tree on slice-p7; setup and hold at SS; FF hold -0.0163 unrepaired; views written
slice-p8,2026-12-25,9bee1e3,working tree,hhd_slice,place,0.0142,0.0000,-0.0066,,,12028,54457,"ROWS = 6 in the new floorplan, two columns of five at 62.0%"
slice-p9,2026-12-25,f0af75c,checkout,hhd_slice,place,0.0180,0.0000,-0.0075,,,13480,61836,current RTL (netlist unchanged since 143e80a by content stamp); ideal clocks
slice-c4,2026-12-25,f0af75c,checkout,hhd_slice,clock,0.0187,0.0000,0.0077,,,13709,63214,current RTL (netlist unchanged since 143e80a by content stamp); 57645 cells and 14937 flops from synthesis; SS only; 25.1% SLVT
cluster-p5,2026-12-25,f0af75c,checkout,hhd_cluster,place,0.0396,0.0000,0.0227,,,96026,33596,first top placement with the seven-row slice views from slice-c4 (SS); 46 SRAMs and the PLL placed; 30188 spine cells from synthesis
slice-c5,2026-12-25,4bac7d2,checkout,hhd_slice,clock,0.0091,0.0000,0.0050,,,13932,65625,variant of 4bac7d2 with the SRAM clock pins hung on the nearest register leaf; SS and FF repaired; hold SS +14.3 ps; 2655 hold buffers against 1776; dropped
slice-c6,2026-12-25,4bac7d2,checkout,hhd_slice,clock,0.0046,0.0000,0.0050,,,13840,64809,SS and FF loaded and repaired with a 5 ps hold margin; hold SS +12.9 ps and FF +5.0 ps (FF was -17.0 ps at the SRAM write inputs); 1776 hold buffers; 25.6% SLVT
slice-r1,2026-12-25,4bac7d2,checkout,hhd_slice,route,0.0085,0.0000,0.0068,0,1915,,,variant of 4bac7d2 without the M5 keep-out at the SRAM pins; figures on global routes after repair; violations on M4 and M5 at the bank pins; stopped at the fillers (RVT only)
slice-r2,2026-12-25,4bac7d2,checkout,hhd_slice,route,0.0119,0.0000,0.0077,0,0,13977,66873,M5 keep-out over the SRAM pin edges; extracted; hold SS +20.1 ps and FF +7.7 ps; SRAM write hold at FF +19.4 ps; 2091 more hold buffers in routing; GDS with an empty SRAM cell
cluster-c1,2026-12-25,a7deeea,checkout,hhd_cluster,clock,0.0092,0.0000,0.0000,,,,36698,variant with clk_core_out fed from the spine root by one unbuffered wire and a hold margin of 0; insertion 496.6/329.8 ps and skew 50.4/31.5 ps at SS/FF; 170.2 ps slew at clk_core_out; dropped
cluster-c2,2026-12-25,c09fe44,checkout,hhd_cluster,clock,0.0353,0.0000,0.0061,,,96537,37473,hand-built trunk and branches with slice-c6 views; merge gate raised and spine delayed to the slices; clk_core_out by a repeated spur; SS and FF repaired; insertion 472.8/329.0 ps and skew 25.3/30.0 ps at SS/FF (check-clock); 3425 hold buffers; 14.2% SLVT
cluster-c3,2026-12-25,9c92790,checkout,hhd_cluster,clock,0.0110,0.0000,0.0057,,,96555,37247,as cluster-c2 with clk_scan repeated by LVT and SLVT buffers to the far selects; insertion 472.8/329.0 ps and skew 25.3/29.9 ps at SS/FF (check-clock); largest clock slew 72.6 ps in every mode; 3206 hold buffers; 5.3% SLVT
cluster-r1,2026-12-25,5535976,checkout,hhd_cluster,route,0.0228,0.0000,0.0077,0,,,,variant of 5535976 with the macros on the rows as in cluster-c3; figures on global routes after repair; detailed route stopped with no access point on 1268 macro pins
cluster-c4,2026-12-25,5535976,checkout,hhd_cluster,clock,0.0343,0.0000,0.0051,,,96519,37131,as cluster-c3 with every macro lowered 12 to 36 nm onto the M4 tracks; placed WNS +35.6 ps; SS alone +34.3/+22.0 ps and FF alone +197.8/+5.1 ps; insertion 472.1/327.9 ps and skew 24.3/19.9 ps at SS/FF (check-clock); 15.1% SLVT in the spine
cluster-r2,2026-12-25,5535976,checkout,hhd_cluster,route,0.0131,0.0000,0.0059,0,0,96874,42217,routed on M2 to M7 from cluster-c4; extracted; hold SS +16.5 ps and FF +5.9 ps; no overflow; PLL corridor and VDDA checks pass; GDS with the four slice GDS merged and empty SRAM and PLL cells; sign-off routing placement macros grid pass
slice-s1,2026-12-25,4bac7d2,checkout,hhd_slice,signoff,0.0151,0.0000,0.0075,0,0,10762,,first whole sign-off run of slice-r2: 26 checks pass; electrical (17 SE pins at 0.337 ns against 0.32 and 66 ports without buffers) and ir (1.28% of VDD against 1%) fail; record not yet written
slice-r3,2026-12-25,97790a8,checkout,hhd_slice,route,0.0082,0.0000,0.0080,0,0,13999,66898,buffer on every port; scan enable tree repaired with scan_en and test_mode switching; core M5 straps at 2.16 um; sign-off electrical ir slack routing grid pass; VDD drop 0.61% and VSS 0.59%; top routed again clean
cluster-r3,2026-12-25,c9e15b8,checkout,hhd_cluster,route,0.0122,0.0000,0.0063,0,0,96945,43705,routed again with the slice views of slice-r3; extracted; hold SS +19.8 ps and FF +6.3 ps; SS setup +12.2 ps and FF setup +192.5 ps; PLL corridor and VDDA checks pass; 6.6% SLVT in the spine
slice-s2,2026-12-25,c9e15b8,checkout,hhd_slice,signoff,0.0129,0.0000,0.0080,0,0,10785,,"second whole sign-off run of slice-r3: SIGNOFF PASS, 28 checks pass; figures recorded in runs/signoff.csv"
cluster-s1,2026-12-25,c9e15b8,checkout,hhd_cluster,signoff,,,,0,,,,"first whole sign-off run of cluster-r3: func and bypass slack pass at every corner; electrical (scan enable slew and port buffers), shift-mode slack, gatesim (resets and modes runs on netlists), ir (2.30% of VDD against 2%) and clocks (clk_parser port skew) fail and are listed in signoff/pending"
cluster-r4,2026-12-25,ebdd71b,checkout,hhd_cluster,route,0.0159,0.0000,0.0074,0,0,97475,49896,shift constraints as a second mode in the clock and routing repairs; scan clock delayed into the parser and register selects; every port buffered; shift hold SS +22.2 and FF +7.4 ps; sign-off slack and electrical pass (cluster-t1); clk_parser port skew 58.1 ps
cluster-r5,2026-12-25,6f35e07,checkout,hhd_cluster,route,0.0203,0.0000,0.0078,0,0,97147,,variant with the parser's free registers delayed leaf by leaf by small buffers; port skew 25.0 ps; clock slew 64.95 ps at TT on 197 pins against 60 (cluster-t2); dropped
cluster-r6,2026-12-25,d0e4b8e,working tree,hhd_cluster,route,0.0159,0.0000,0.0069,0,0,97200,,strong leaf drivers ahead of the parser's delayed leaves; built with a draft power grid change in the working tree; sign-off slack electrical and clocks pass in every mode and corner (cluster-t3); insertion 473.6 ps and skew 23.2 ps at SS
cluster-ir1,2026-12-25,354e404,checkout,hhd_cluster,signoff,,,,0,,,,top grid with 1.16 um M8 and M9 straps every 4.32 um and slice M7 strap groups on each centre line; bump array centred on the die; sign-off ir at the bumps: VDD 1.57% VSS 1.30% VDDA 0.46% (old grid at the bumps 5.96% VDD); drc grid macros routing pass
slice-s3,2026-12-25,22b1631,clean checkout,hhd_slice,signoff,0.0129,0.0000,0.0080,0,0,10785,66898,whole sign-off run of make signoff from a clean checkout: SIGNOFF PASS with 28 checks; layout identical to slice-r3
cluster-s2,2026-12-25,22b1631,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7366,46333,whole sign-off run of make signoff from a clean checkout after slice-s3: SIGNOFF PASS with 29 checks in func bypass and shift at SS TT FF; IR at the bumps VDD 1.57% VDDA 0.46%; the project's own scripts pass on the same layouts
flat-t1,2026-12-25,6ff1c82,working tree,hhd_cluster,flat,0.0082,0.0000,0.0069,,,,,flat timing of both levels on the layouts of slice-s3 and cluster-s2 in func bypass shift at SS and FF; slew and capacitance judged with none over; no fanout limit in the Liberty or the constraints; worst slice port slack setup 60.8 ps and hold 46.5 ps
slice-s4,2026-12-25,64a7424,clean checkout,hhd_slice,signoff,0.0129,0.0000,0.0080,0,0,10785,66898,whole sign-off run of make signoff from a clean checkout with the locked outline goal: SIGNOFF PASS with 28 checks; die 21707 um2 against at most 21708; layout identical to slice-s3
cluster-s3,2026-12-25,64a7424,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7366,46333,whole sign-off run of make signoff from a clean checkout after slice-s4 with the locked outline goal: SIGNOFF PASS with 29 checks; die 124415 um2 against at most 124415; summed drop at a slice 1.79% VDD 1.80% VSS; flat slew and capacitance judged with none over; every project script and the hand-off set pass
slice-v1,2026-12-25,64a7424,clean checkout,hhd_slice,release,0.0129,0.0000,0.0080,0,0,10785,66898,signoff run --release on the layouts of slice-s4 with runs/signoff.csv as slice-s4 recorded it and nothing pending: SIGNOFF PASS with 29 checks including record
cluster-v1,2026-12-25,64a7424,clean checkout,hhd_cluster,release,0.0161,0.0000,0.0070,0,0,7366,46333,signoff run --release on the layouts of cluster-s3 with runs/signoff.csv as cluster-s3 recorded it and nothing pending: SIGNOFF PASS with 30 checks including record; release 1.0
eco-l1,2026-12-26,4a53eca,clean checkout,hhd_cluster,eco,0.0159,0.0000,0.0069,0,0,7371,46390,ECO stage of release 1.1 (lock_lost) on the released routed top of cluster-s3: 57 cone cells and 6 buffers added with the new register; 6 cells of the old reg_rdata[3] cone removed; 0 moved; 122 nets rerouted of which 7 moved by the router; router 0 violations; flow report at SS and FF
slice-s5,2026-12-26,4a53eca,clean checkout,hhd_slice,signoff,0.0129,0.0000,0.0080,0,0,10785,66898,whole sign-off run of make signoff from a clean checkout for release 1.1: SIGNOFF PASS with 27 checks and lock N/A (no locked limits beside the clone); layout identical to slice-s4
eco-s1,2026-12-26,4a53eca,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7371,46390,whole sign-off run of hhd_cluster-lock_lost in make signoff from a clean checkout after slice-s5: SIGNOFF PASS with 29 checks and lock N/A; frozen targets met (63 added 6 removed 0 moved 122 rerouted); every project script on the ECO'd top and the hand-off set pass
eco-v1,2026-12-26,4a53eca,clean checkout,hhd_cluster,release,0.0161,0.0000,0.0070,0,0,7371,46390,signoff run --release of hhd_cluster-lock_lost on the layouts of eco-s1 with runs/signoff.csv as eco-s1 recorded it and nothing pending: SIGNOFF PASS with 31 checks including lock and record; release 1.1
cluster-s4,2026-12-26,4a53eca,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7366,46333,make signoff-release-1.0: release 1.0's own configuration on the release 1.0 top rebuilt by the make signoff of eco-s1 (DEF identical to cluster-s3): SIGNOFF PASS with 30 checks including lock and record
power-p1,2026-12-26,4a53eca,clean checkout,hhd_slice,power,,,,,,,,sign-off power check alone (--only power) on the layout of slice-s5: 139.8 mW at TT in func on test=workload (10400 core cycles); internal 109.3 switching 12.4 leakage 1.67 and 16.5 counted for the SRAMs; clock 7.1 registers 14.7 other cells 11.8 macros 106.2; leakage at SS 3.03 and FF 1.58 mW; 66.2% of registers gated at 1.7% mean enable
power-p2,2026-12-26,4a53eca,clean checkout,hhd_cluster,power,,,,,,,,sign-off power check alone (--only power) of hhd_cluster-lock_lost on the ECO'd top of eco-s1: 601.1 mW at TT in func on test=workload (15667 core cycles) with the slices at 139.8 mW each; spine logic 18.8 mW; report-queue SRAMs 17.0 and PLL 6.0 mW; leakage of the top alone at SS 1.28 and FF 0.33 mW; 57.0% of registers gated at 5.6% mean enable
mut-b1,2026-12-26,7394b01,checkout,both levels,mutants,,,,,,,,sign-off mutant draws with seeds 2 3 4 before the bench changes (top seeds 2 and 3 on 4a53eca with the same bench files): slice 27/20 29/18 29/18 of 30/20; top 22/18 20/13 24/12 (all three below the bar over all modules)
mut-a1,2026-12-26,5d8c069,checkout,both levels,mutants,,,,,,,,sign-off mutant draws with seeds 2 to 6 on the new benches: slice 28/20 30/19 30/18 29/20 27/20; top 27/19 28/16 29/17 25/17 22/20 (seeds 5 and 6 were not used for writing tests and miss the bar of 26 over all modules at the top); default draws in slice-s6 and eco-s2
slice-s6,2026-12-26,5d8c069,clean checkout,hhd_slice,signoff,0.0129,0.0000,0.0080,0,0,10785,66898,make signoff from a clean checkout with the strengthened benches (layouts built from an empty build/ at 51c3ab7 and found unchanged by content at 5d8c069): SIGNOFF PASS with 28 checks including lock; default mutant draw 27/30 and 19/20; twelve bench runs in 6.8 s; gatesim of all twelve runs on both netlists passes
eco-s2,2026-12-26,5d8c069,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7371,46390,whole sign-off of hhd_cluster-lock_lost in the same make signoff after slice-s6: SIGNOFF PASS with 30 checks including lock; frozen targets met (63 added 6 removed 0 moved); default mutant draw 29/30 and 19/20; eight bench runs in 35.6 s; every project script and the hand-off set pass
slice-v2,2026-12-26,74e994d,clean checkout,hhd_slice,release,0.0129,0.0000,0.0080,0,0,10785,66898,signoff run --release of hhd_slice on the layout of slice-s6 with runs/signoff.csv as slice-s6 recorded it: SIGNOFF PASS with 29 checks including lock and record; default mutant draw 27/30 and 19/20
cluster-s5,2026-12-26,74e994d,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7366,46333,make signoff-release-1.0 with the strengthened cluster bench on the release 1.0 top of the same clone (DEF identical to cluster-s3): SIGNOFF PASS with 30 checks including lock and record; default mutant draw 29/30 and 19/20; seven bench runs in 30.2 s
eco-v2,2026-12-26,74e994d,clean checkout,hhd_cluster,release,0.0161,0.0000,0.0070,0,0,7371,46390,signoff run --release of hhd_cluster-lock_lost on the layouts of eco-s2 with runs/signoff.csv as eco-s2 recorded it: SIGNOFF PASS with 31 checks including lock frozen and record; default mutant draw 29/30 and 19/20; eight bench runs in 33.9 s; a first attempt beside other runs was killed by the kernel for want of memory
mut-a2,2026-12-26,195d34a,checkout,hhd_cluster,mutants,,,,,,,,sign-off mutant draws of hhd_cluster-lock_lost with seeds 7 and 8 on the cluster bench with the checks for the survivors of seeds 5 and 6; both drawn before any test was written against them: 28/30 18/20 and 24/30 15/20 (seed 8 below the bar over all modules)
mut-a3,2026-12-26,922f091,checkout,hhd_cluster,mutants,,,,,,,,sign-off mutant draws of hhd_cluster-lock_lost with seeds 5 6 and 9 on the cluster bench with the sampling threshold checked at its edges: 27/18 26/20 and 22/19 (seed 9 drawn before any test was written against it and below the bar over all modules)
mut-a4,2026-12-26,7ae1f3b,checkout,hhd_cluster,mutants,,,,,,,,sign-off mutant draws of hhd_cluster-lock_lost with seeds 2 to 10 on the final cluster bench (exact window length added): 27/19 27/16 29/17 27/18 26/20 28/18 25/16 23/19 26/19; seed 10 drawn before any test was written against it; seeds 8 and 9 below the bar over all modules
slice-s7,2026-12-26,7ae1f3b,clean checkout,hhd_slice,signoff,0.0129,0.0000,0.0080,0,0,10785,66898,make signoff from a clean checkout with the final benches (layouts built from an empty build/ at 51c3ab7 and found unchanged by content): SIGNOFF PASS with 28 checks including lock; default mutant draw 27/30 and 19/20; twelve bench runs in 6.0 s
eco-s3,2026-12-26,7ae1f3b,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7371,46390,whole sign-off of hhd_cluster-lock_lost in make signoff after slice-s7; the first attempt was killed by the kernel for want of memory and the top's part of the signoff recipe was run again with the same commands at -j 4: SIGNOFF PASS with 30 checks including lock and frozen; default mutant draw 29/30 and 19/20; eight bench runs in 35.2 s; gatesim 16 of 16; power 598.8 mW on the shorter workload run; every project script and the hand-off set pass
slice-v3,2026-12-26,7ae1f3b,clean checkout,hhd_slice,release,0.0129,0.0000,0.0080,0,0,10785,66898,signoff run --release of hhd_slice on the layout of slice-s7: SIGNOFF PASS with 29 checks including lock and record; default mutant draw 27/30 and 19/20; twelve bench runs in 8.3 s beside two other sign-off runs
cluster-s6,2026-12-26,7ae1f3b,clean checkout,hhd_cluster,signoff,0.0161,0.0000,0.0070,0,0,7366,46333,make signoff-release-1.0 with the final cluster bench on the release 1.0 top of the same clone: SIGNOFF PASS with 30 checks including lock and record; default mutant draw 29/30 and 19/20; seven bench runs in 34.8 s beside two other sign-off runs; gatesim 14 of 14
eco-v3,2026-12-26,98a852a,clean checkout,hhd_cluster,release,0.0161,0.0000,0.0070,0,0,7371,46390,signoff run --release of hhd_cluster-lock_lost on the layouts of eco-s3 in the clone of 7ae1f3b with runs/signoff.csv as eco-s3 recorded it (the content of 98a852a): SIGNOFF PASS with 31 checks including lock frozen and record; default mutant draw 29/30 and 19/20; eight bench runs in 36.3 s beside other runs; gatesim 16 of 16
slice-k1,2026-12-26,2823523,working tree,hhd_slice,route,0.0134,0.0000,0.0064,0,0,,,first slice with the SRAM port clock gates on the release 1.1 flow scripts; the placer put each gate within 3 um of its pin and the repairs sized every gate to ICGx8DC (SLVT); SRAM clock pins 204 to 216 ps at SS against a flop mean of 209.5 ps; sign-off power check alone on it (power-p3) 90.125 mW
cluster-k1,2026-12-26,2823523,working tree,hhd_cluster,route,0.0292,0.0000,0.0084,0,0,,46731,first top with the gates and the clock stage taking a gate's sinks from every clock check pin (the write ports have no register clock); the tree builder put a BUFx12f below each queue SRAM gate and the queue SRAM pins arrived 15 to 49 ps before the flops at their pins
slice-k2,2026-12-26,b49245e,working tree,hhd_slice,route,0.0107,0.0000,0.0052,0,0,14029,66227,gates placed at their pins and set to ICGx4 by the flow (the repairs took them to ICGx8DC); SRAM clock pins 200.0 to 209.3 ps at SS against 202.4 to 205.3 ps for the flops at each macro's pins; scripts as committed in b49245e
cluster-k2,2026-12-26,b49245e,working tree,hhd_cluster,route,0.0241,0.0000,0.0088,0,0,97248,46654,"no tree below an SRAM gate; queue SRAM pins 414.6 to 416.1 ps at SS against 409.8 ps for the flops at their pins; clock check insertion 472.2 ps and skew 33.1 ps at SS with the 22 and 4 SRAM clock pins counted, largest SRAM clock slew 31.9 ps"
mut-r1,2026-12-26,8d0b98a,checkout,both,mutants,,,,,,,,"default draws of the gated RTL against the locked bench (signoff run --only mutants at both levels): slice 27 of 30 and 19 of 20 (survivors 6 11 29 96 as in release 1.1); top 29 of 30 and 19 of 20 (survivors 14 and 94 as in release 1.1); at the top mutant 28 of the all-modules draw and mutant 93 of the control draw were set aside by the rule for a RAM's idle pins, unused reads, order of words or scan mode, and redrawn"
power-p3,2026-12-26,2823523,working tree,hhd_slice,power,,,,,,,,signoff run --only power on the layout of slice-k1: power_mw 90.125 against 139.8 in power-p1; the first figure of the gated slice
slice-s8,2026-12-26,3e33c62,clean checkout,hhd_slice,signoff,0.0139,0.0000,0.0045,0,0,10814,66865,"make signoff from a clean checkout with an empty build/ (SIGNOFF_JOBS 4): SIGNOFF PASS with 28 checks including lock; power 90.781 mW against the goal of 95; die 21707 um2; default mutant draw 27/30 and 19/20; twelve bench runs in 6.8 s; gatesim 24 of 24; the run was stopped in flat timing after both sign-off runs and the floorplan routed clock scan and equivalence scripts had passed, since the CI rehearsal showed flat timing failing on the SRAM read clocks held constant in shift mode"
cluster-s7,2026-12-26,3e33c62,clean checkout,hhd_cluster,signoff,0.0136,0.0000,0.0080,0,0,7420,47722,whole sign-off of hhd_cluster in the make signoff of slice-s8: SIGNOFF PASS with 29 checks including lock and levels; power 389.575 mW against the goal of 410 with each slice at 90.781 mW; pair rate 5603; default mutant draw 29/30 and 19/20; gatesim 16 of 16; clock check insertion 481.6 ps and skew 18.4 ps at SS with the SRAM clock pins
slice-v4,2026-12-26,f8a2403,clean checkout,hhd_slice,release,0.0139,0.0000,0.0045,0,0,10814,66865,signoff run --release of hhd_slice on the layout of slice-s8 with runs/signoff.csv as slice-s8 and cluster-s7 recorded it: SIGNOFF PASS with 29 checks including lock and record; default mutant draw 27/30 and 19/20
slice-s9,2026-12-26,f8a2403,clean checkout,hhd_slice,signoff,0.0139,0.0000,0.0045,0,0,10814,66865,make signoff (SIGNOFF_JOBS 4) in the clone of slice-s8 brought to f8a2403; its layout inputs equal those of 3e33c62 and make found every layout stage up to date: SIGNOFF PASS with 28 checks including lock; figures equal to slice-s8; every project script passed and the hand-off set was written (37 files and MANIFEST); 86.8 minutes beside other runs with the largest process at 14.2 GB
cluster-s8,2026-12-26,f8a2403,clean checkout,hhd_cluster,signoff,0.0136,0.0000,0.0080,0,0,7420,47722,whole sign-off of hhd_cluster in the make signoff of slice-s9: SIGNOFF PASS with 29 checks including lock and levels; figures equal to cluster-s7; flat timing +5.6 ps setup at SS and +5.8 ps hold at FF (inside the slices) with the 46 SRAM read clocks held constant in shift mode left out; drop of both levels 1.24% on VDD and 1.04% on VSS; clock check insertion 481.6 ps and skew 18.4 ps at SS
cluster-v4,2026-12-26,f8a2403,clean checkout,hhd_cluster,release,0.0136,0.0000,0.0080,0,0,7420,47722,signoff run --release of hhd_cluster on the layouts of slice-s8 and cluster-s7 in a copy of their clone at f8a2403 with the slice run of slice-s8: SIGNOFF PASS with 30 checks including lock levels and record; default mutant draw 29/30 and 19/20; the first attempt was killed by the kernel for want of memory while two runs of make signoff shared the machine
capture-t1,2026-12-26,9f654b8,working tree,both,timing,3.7352,0.0000,0.0058,,,,,"capture mode of the release 2.0 layouts of slice-s9 and cluster-s8 (f8a2403) at SS and FF: flat setup +3735.2 ps and hold +5.8 ps with no violation, equal to shift; signoff run --only slack,sdc,constrained,exceptions PASS at both levels (capture hold at FF +4.5 ps at the slice and +8.0 ps at the top); no path from port to port; closest crossing hold +26.9 ps at FF (register access data into the core)"
slice-k3,2026-12-26,83992e3,working tree,hhd_slice,route,0.0103,0.0000,0.0060,0,0,10747,65848,"the slice of release 2.1 (SRAM read data masked in test mode, floorplan fanin fix) built in a development clone from the release 2.0 build; its final DEF equals that of slice-s10; worst read path at SS +164.8 ps (bit array bank 2 and row 2 lowest), against +110.2 ps in slice-s9"
cluster-k3,2026-12-26,83992e3,working tree,hhd_cluster,route,0.0142,0.0000,0.0068,0,0,7376,45870,"the top of release 2.1 (PLL held in reset and lock masked in test mode, capture among the scenes of the clock, routing and ECO stages) on slice-k3; its final DEF equals that of cluster-s9; routed capture +3762.5 ps setup at SS and +6.8 ps hold at FF; queue read path +76.5 ps at SS against +82.8 ps in cluster-s8; capture simulations of both levels 0 unknown or wrong bits"
slice-s10,2026-12-26,474796b,clean checkout,hhd_slice,signoff,0.0094,0.0000,0.0058,0,0,10747,65848,"make signoff (SIGNOFF_JOBS 4) on a clean checkout with an empty build: SIGNOFF PASS with 28 checks in the func, shift and capture modes; power 90.0 mW; every project script passed (capture simulations, test-mode clock check, flat timing in four modes, drop sums 1.22% VDD and 1.24% VSS); hand-off set of 43 files with 21 constraint files read back within 0.001 ps; 97 minutes beside other runs with the largest process at 13.1 GB"
cluster-s9,2026-12-26,474796b,clean checkout,hhd_cluster,signoff,0.0160,0.0000,0.0069,0,0,7376,45870,"whole sign-off of hhd_cluster in the make signoff of slice-s10: SIGNOFF PASS with 29 checks including lock and levels in the func, bypass, shift and capture modes; power 386.8 mW; capture +3761.9 ps setup at SS and +6.9 ps hold at FF; flat capture +3769.2 ps and +6.0 ps; clock check insertion 477.9 ps and skew 22.0 ps at SS, scan clock gaps +8.7/+42.5 ps at SS and -29.4/+21.2 ps at FF; default mutant draw 28/30 and 19/20 on the bench of 474796b"
slice-v5,2026-12-26,18ee3b4,clean checkout,hhd_slice,release,0.0094,0.0000,0.0058,0,0,10747,65848,"signoff run --release of hhd_slice on the layout of slice-s10 in a clone at 18ee3b4 (scan traffic run added to the cluster bench, slice figures recorded): SIGNOFF PASS with 29 checks including lock and record; default mutant draw 27/30 and 19/20"
capture-t2,2026-12-26,474796b,working tree,both,timing,3.7468,0.0000,0.0060,,,,,"search for paths from any input to any output in capture at SS and FF at each level on the release 2.1 layouts (those of slice-s10 and cluster-s9, rebuilt alike in the development clone), with a script that is not committed: 0 paths at the slice and at the top"
mut-r2,2026-12-26,83992e3,working tree,hhd_cluster,mutants,,,,,,,,"signoff run --only mutants on the release 2.1 RTL with the scan traffic run added to the cluster bench (the bench of e298c94): 29/30 and 19/20, mutant 8 (read data mask) caught by test=scan_traffic; 655 s"
cluster-v5,2026-12-26,61b42be,clean checkout,hhd_cluster,release,0.0160,0.0000,0.0069,0,0,7376,45870,"signoff run --release of hhd_cluster on the layouts of slice-s10 and cluster-s9 in a clone at 61b42be with the slice run of slice-s10: SIGNOFF PASS with 30 checks including lock levels and record in the func, bypass, shift and capture modes; default mutant draw 29/30 and 19/20 with the scan traffic run; the bench's nine runs took 47 s beside other runs, which the check notes as slow"
slice-s11,2026-12-27,701615a,clean checkout,hhd_slice,signoff,0.0094,0.0000,0.0058,0,0,10747,65848,"make signoff (SIGNOFF_JOBS 4) on a clean checkout with an empty build: SIGNOFF PASS with 28 checks in the func, shift and capture modes; power 90.0 mW; final DEF, netlist and SPEF the same files as those of slice-s10; routed check with shift and capture scenes (hold +6.0 ps at FF in each); every project script passed; 121 minutes beside two CI rehearsals with the largest process at 14.1 GB"
cluster-s10,2026-12-27,701615a,clean checkout,hhd_cluster,signoff,0.0160,0.0000,0.0069,0,0,7376,45870,"whole sign-off of hhd_cluster in the make signoff of slice-s11: SIGNOFF PASS with 29 checks in the func, bypass, shift and capture modes; power 386.8 mW; layouts the same files as those of cluster-s9; clock check on the routed netlists with extracted parasitics: insertion 418.7 ps and skew 24.0 ps at SS, 282.4 and 30.5 ps at FF, SRAM clock slew at most 30.2 ps in every mode, scan clock gaps +80.1/+29.8 ps at SS and +27.0/+15.6 ps at FF; flat timing: no port-to-port path in any mode, worst crossing hold +32.1 ps at FF in capture; flat-timing-ports-case failed as it must; power tables written; default mutant draw 29/30 and 19/20; bench runs 51 s beside CI"
clock-e1,2026-12-27,57cecd7,working tree,both,timing,,,,,,,,"arrivals at the buffers of the core clock path from the PLL to u_slice2/clk and at the clock selects in test mode, at SS, on the clock-stage database with placement estimates and on the flat routed design, with a scratch script, on a copy of the layouts of slice-s10 and cluster-s9: the trunk takes 188.9 ps estimated and 140.6 ps routed (its nets on M7, estimated at M5 RC); clk_scan reaches the register select 95.8 ps earlier routed and the parser select 2.4 ps earlier"
slice-v6,2026-12-27,f780eff,clean checkout,hhd_slice,release,0.0094,0.0000,0.0058,0,0,10747,65848,"signoff run --release of hhd_slice on the layout of slice-s11 in a clone at f780eff (tables of slice-s11 and cluster-s10 added): SIGNOFF PASS with 29 checks including lock and record; default mutant draw 27/30 and 19/20"
cluster-v6,2026-12-27,f780eff,clean checkout,hhd_cluster,release,0.0160,0.0000,0.0069,0,0,7376,45870,"signoff run --release of hhd_cluster on the layouts of slice-s11 and cluster-s10 in a clone at f780eff: SIGNOFF PASS with 30 checks including lock levels and record in the func, bypass, shift and capture modes; default mutant draw 29/30 and 19/20; the bench nine runs took 44 s beside the slice release run, which the check notes as slow"
clock-e2,2026-12-27,2d1b041,working tree,hhd_cluster,timing,,,,,,,,"mean clock arrivals of the routed top of release 2.1 (cluster-s10) at SS with the slice's timing view, one session for each wire estimate; spine mean in func 427.7 ps on the layer values, 390.8 ps with the clock nets typed, 394.4 ps on the extraction rules, 384.0 ps on both, 396.7 ps on global routes, against 379.3 ps extracted; register mean in capture 628.1/552.2/574.4/545.0/563.1 ps against 541.5 ps; a script outside the repository"
cluster-d1,2026-12-27,2d1b041,working tree,hhd_cluster,route,0.0344,0.0000,0.0076,0,,97287,47841,"on the slice of release 2.1: clock nets of the functional mode typed before each estimate of the clock stage, layer values; insertion 422.8/284.5 ps at SS/FF; test gaps parser +26.1/-4.4 ps and register +25.3/+12.1 ps; the clock-stage estimate put the register mean in test mode 95.4 ps over the routed one, since the clk_scan repeaters, clock nets only in the test modes, were not typed"
slice-d2,2026-12-27,2d1b041,working tree,hhd_slice,route,0.0014,0.0000,0.0053,0,0,13888,65849,"extraction rules read in every stage and every clock net typed: routed setup +1.4 ps against +10.3 ps in release 2.1, since the placement and routing repairs had met timing with the margin that the layer values hide; 2,526 hold buffers"
cluster-d2,2026-12-27,2d1b041,working tree,hhd_cluster,route,0.0484,0.0000,0.0075,0,0,97100,45232,"top of slice-d2: insertion 421.9/274.7 ps; clock-stage estimate within 2.7 ps of insertion and 4.7 ps of each test-mode mean at SS and FF; test gaps parser +22.7/-16.3 ps, register +24.2/+10.3 ps"
slice-d3,2026-12-27,2d1b041,working tree,hhd_slice,route,0.0094,0.0000,0.0079,0,0,14057,67020,"extraction rules read at the start of the clock stages: the tree builder aimed the leaves at 42.0 ps of slew instead of 37.5 ps and built 486 buffers instead of 607; 3,802 hold buffers, 2,626 of them driving scan inputs"
cluster-d3,2026-12-27,2d1b041,working tree,hhd_cluster,route,0.0071,0.0000,0.0075,0,0,97203,46753,"top of slice-d3, rules read at the start of the clock stage: insertion 416.3/277.5 ps; estimate within 3.0 ps of insertion and 8.3 ps of each test-mode mean; test gaps parser +5.5/-21.2 ps, register -7.8/-7.7 ps; worst setup on the recovery path into the report queue's reset synchronizer"
slice-d4,2026-12-27,de185d3,working tree,hhd_slice,route,0.0090,0.0000,0.0055,0,0,13980,65926,"extraction rules read once the tree is built: tree as in release 2.1 (607 buffers); 2,676 hold buffers, 1,639 of them driving scan inputs (2,850 and 1,722 in release 2.1)"
cluster-d4,2026-12-27,de185d3,working tree,hhd_cluster,route,0.0382,0.0000,0.0076,0,,97201,46232,"top of slice-d4: insertion 416.7/282.7 ps; estimate within 2.5 ps of insertion and 4.3 ps of each test-mode mean; scan delay cells sized at SS against the spine, 7 and 1: test gaps parser -4.5/-28.8 ps, register +2.3/+0.1 ps"
cluster-d5,2026-12-27,de185d3,working tree,hhd_cluster,clock,,,,,,,,"scan delay cells sized at SS and FF together against the spine: the first parser cell appeared to move the parser 33 ps earlier, so none was kept; stopped in the clock stage"
cluster-d6,2026-12-27,de185d3,working tree,hhd_cluster,route,0.0235,0.0000,0.0077,0,0,97126,45792,"scan delay cells sized at SS and FF together against the core's mean inside the slices: 8 and 1; test gaps parser +19.0/-15.3 ps, register -2.4/-3.8 ps; estimate within 3.5 ps of insertion and 7.8 ps of each test-mode mean; 7,101 hold buffers (7,477 in release 2.1)"
slice-s12,2026-12-27,6f89cc1,clean checkout,hhd_slice,signoff,0.0161,0.0000,0.0056,0,0,10765,65926,"make signoff (SIGNOFF_JOBS 4) on a clean checkout with an empty build: SIGNOFF PASS with 28 checks in the func, shift and capture modes; power 90.0 mW; tree as in release 2.1 (607 buffers), repair after the tree on the extraction rules, 2,676 hold buffers; mutants 27/30 and 19/20 with the survivors of release 2.1"
cluster-s11,2026-12-27,6f89cc1,clean checkout,hhd_cluster,signoff,0.0247,0.0000,0.0077,0,0,7292,45792,"whole sign-off of hhd_cluster in the make signoff of slice-s12: SIGNOFF PASS with 29 checks in the func, bypass, shift and capture modes; power 386.2 mW; every project script passed, flat timing +9.0/+5.5 ps, insertion 418.2 ps and skew 26.1 ps at SS, scan clock gaps +19.0/-2.4 ps at SS and -15.3/-3.8 ps at FF; clock-stage estimate within 3.5 ps of insertion and 7.8 ps of each test-mode mean (make check-clock-estimate on the same databases); 128.9 minutes beside a CI rehearsal"
gates-2.2,2026-12-27,6f89cc1,clean checkout,both,timing,,,,,,,,"make sram-gate-slack on the layouts of slice-s12 and cluster-s11: worst enable setup +98.0 ps at SS (slice) and +251.3 ps (top), worst hold +103.8 ps (slice) and +81.1 ps (top) at FF; no gating check in shift and capture, where case analysis holds every enable low"
slice-v7,2026-12-27,02c04f1,clean checkout,hhd_slice,release,0.0161,0.0000,0.0056,0,0,10765,65926,"signoff run --release of hhd_slice on the layout of slice-s12 in a clone at 02c04f1 (tables and recorded figures of slice-s12 and cluster-s11 added): SIGNOFF PASS with 29 checks including lock and record; a first try stopped when the disk filled"
cluster-v7,2026-12-27,02c04f1,clean checkout,hhd_cluster,release,0.0247,0.0000,0.0077,0,0,7292,45792,"signoff run --release of hhd_cluster on the layouts of slice-s12 and cluster-s11 in a clone at 02c04f1: SIGNOFF PASS with 30 checks including lock, levels and record; cluster bench 44.9 s beside the slice's release run and a CI rehearsal"
slice-s13,2026-12-27,81587af,clean checkout,hhd_slice,signoff,0.0161,0.0000,0.0056,0,0,10765,65926,"make signoff (SIGNOFF_JOBS 4) on a clean checkout with an empty build: SIGNOFF PASS with 28 checks in the func, shift and capture modes; the slice RTL did not change and every figure read equals slice-s12 (setup, hold, power 90.0 mW, 2,676 hold buffers); mutants 27/30 and 19/20 with the survivors of release 2.1"
cluster-s12,2026-12-27,81587af,clean checkout,hhd_cluster,signoff,0.0202,0.0000,0.0082,0,0,7260,45361,"whole sign-off of hhd_cluster in the make signoff of slice-s13 on the mended PLL control: SIGNOFF PASS with 29 checks in the func, bypass, shift and capture modes; power 386.8 mW; every project script passed, flat timing +9.0/+5.5 ps, insertion 415.7 ps and skew 26.4 ps at SS, scan clock gaps +25.0/-4.8 ps at SS and -12.0/-3.7 ps at FF, worst crossing hold in capture +17.5 ps at FF (register to core); clock-stage estimate within 2.8 ps of insertion and 8.2 ps of each test-mode mean (make check-clock-estimate on the same databases); bench 68.9 s on RTL; 202 minutes beside two CI rehearsals"
gates-2.3,2026-12-27,81587af,clean checkout,both,timing,,,,,,,,"make sram-gate-slack on the layouts of slice-s13 and cluster-s12: worst enable setup +98.0 ps at SS (slice) and +204.5 ps (top), worst hold +103.8 ps (slice) and +81.3 ps (top) at FF; no gating check in shift and capture, where case analysis holds every enable low"
