run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
tile-r01,scu_tile,6_place,-201.6,-50361,n/a,n/a,n/a,6276.6,"RTL draft with 5425 flops; 42520 cells at 64.9%; SLVT 5 (0.0%): the SLVT pass made no swaps"
tile-r02,scu_tile,6_place,0.4,0,n/a,n/a,n/a,5871.4,"RTL with 6568 flops; 33656 cells at 57.9%; SLVT 122 (0.4%); SLVT allowed from the first repair_timing"
tile-r03,scu_tile,6_place,-16.8,-39,n/a,n/a,n/a,5858.2,"RTL with 6556 flops (synth stamp 21f7197cb7e9); 33601 cells at 57.8%; SLVT 106 (0.3%); worst operand_in[1] to operand_out[15]_reg"
tile-r04,scu_tile,6_place,0.1,0,n/a,n/a,n/a,6006.4,"RTL with 6793 flops; 34623 cells at 57.9%; SLVT 146 (0.4%); outline 104.064 um"
tile-r05,scu_tile,6_place,-18.8,-19,n/a,n/a,n/a,6674.8,"RTL with 8248 flops (synth stamp cdc5d87db8bd); 36938 cells at 57.8%; SLVT 116 (0.3%); outline 109.632 um; worst operand_in[1] to operand_out[15]_reg"
top-syn-1,holdenite_scu,synth,n/a,n/a,n/a,n/a,n/a,9474.8,"72119 cells at ROWS=4 (an earlier snapshot 88344); tile and SRAMs as black boxes"
top-place-1,holdenite_scu,5_place,-874.0,-2403495,n/a,n/a,n/a,12235.3,"ROWS=4, no tile timing model; 62.7% of the column and strip rows; worst in the shear unit"
top-place-2,holdenite_scu,5_place,-533.0,-155861,n/a,n/a,n/a,11590.1,"ROWS=4, tile SS model; 58.2% of rows; worst tile_rst_n_reg to tile (3,3) rst_n, unbuffered over the array"
top-place-3,holdenite_scu,5_place,-515.7,-65683,n/a,n/a,n/a,10297.3,"ROWS=4, strip drivers per tile column; 51.5% of rows; reset register still in the column"
top-place-4,holdenite_scu,5_place,-609.0,-193389,n/a,n/a,n/a,10319.7,"ROWS=3, die 491.328 x 347.904 um; 59.1% of rows; reset inverter left in the column"
top-place-5,holdenite_scu,5_place,-574.2,-180989,n/a,n/a,n/a,10302.1,"ROWS=3, reset chain held in the strip; 59.0% of rows; no failing tile pin; worst shear unit, 20 cells"
top-syn-2,holdenite_scu,synth,n/a,n/a,n/a,n/a,n/a,9091.2,"68772 cells (was 72135 at ROWS=3), RTL of top-retime-2; per-unit table with the hierarchy kept; ABC delay 793 ps"
top-retime-1,holdenite_scu,5_place,-414.4,-59117,n/a,n/a,n/a,9799.9,"ROWS=3; narrow direction multipliers, fill compares registered ahead; worst fill_data to slot_inside"
top-retime-2,holdenite_scu,5_place,-409.2,-25748,n/a,n/a,n/a,9506.6,"ROWS=3; fill input register, digit copies on own gates; worst shear product stage; all else within -60 ps"
top-retime-3,holdenite_scu,5_place,-767.0,-39909,n/a,n/a,n/a,9619.2,"ROWS=3; shear sum stage added, multiply stage worse; reverted"
top-place-6,holdenite_scu,6_place,-946.4,-199187,n/a,n/a,n/a,11198.9,"scan swap (10007 SDFH) and two top chains stitched by location (5003 and 5004 flops); 64.2% of rows; tile placed-stage views"
top-cts-1,holdenite_scu,7_cts,-491.7,-192749,5.7,n/a,n/a,12507.3,"own strip and M7 trunks; tile pins 7.8 ps apart, tile registers 4.2 ps before the top's (SS estimate, tile insertion assumed 250 ps); top skew 175.8 ps; 13240 hold buffers (7.7%); FF setup -39.4, hold 6.0"
tile-r06,scu_tile,6_place,-33.3,-89,n/a,n/a,n/a,6685.0,"RTL of commit 07eb2a8 with chains stitched after global placement; 37004 cells at 57.9%; SLVT 661 (1.8%); worst operand_out[1]_reg to operand_out[15], the child-field increment now on the output side"
tile-r06,scu_tile,7_cts,-45.6,-340,-123.2,n/a,n/a,7566.3,"tree from the centre pin, 6 gates balanced: skew 36.6 ps, insertion 265.0 ps at SS; 45050 cells at 65.5%; hold buffers 5972 (5.8% of area); the 386 input paths keep hold misses that setup leaves no room to mend"
tile-r06,scu_tile,8_grt,-50.2,-559,-123.1,0,n/a,7586.4,"no overflow (M2 47%, M3 43%); 355501 um; 45325 cells at 65.7%; hold buffers 6247 (6.0%); SLVT 1118 (2.5%)"
top-route-1,holdenite_scu,8_grt,n/a,n/a,n/a,"overflow, stopped at extra iteration 10 of 50",n/a,12507.3,"global route of top-cts-1 stopped for time; scan_en unbuffered (10035 terminals); no detailed route"
tile-r07,scu_tile,6_place,0.0,0,n/a,n/a,n/a,6693.9,"RTL of commit b9749b9: input ports 450 ps, output ports 150 ps, child bits in their own register; 37179 cells at 57.9%; SLVT 124 (0.3%); outline 109.824 um"
tile-r07,scu_tile,7_cts,0.0,0,-27.1,n/a,n/a,n/a,"setup met after the tree (+0.002 ps); skew 52.0 ps, insertion 265.0 ps at SS; hold repair stopped at its buffer limit (RSZ-0060) after 8168 buffers (+8.3%), worst hold -27.1 ps; no database written"
tile-r08,scu_tile,6_place,0.0,0,n/a,n/a,n/a,6749.6,"flow of commit 44053db on the RTL of b9749b9; scan_en buffer tree (546 BUFx4); 37725 cells at 58.4%; SLVT 124 (0.3%)"
tile-r08,scu_tile,7_cts,0.1,0,0.2,n/a,n/a,7348.1,"chains reordered by second-level clock buffer in 10 ps arrival bins; hold margin 0; 2276 hold buffers (2.3% of area) against 7536 with arrival bins alone; 42072 cells at 63.5%; skew 53.9 ps, insertion 265.2 ps at SS; FF setup 32.1, hold 0.3"
tile-r08,scu_tile,8_grt,-7.0,-152,0.1,0,n/a,7350.0,"no overflow (M2 54.1%, M3 48.6%, M4 40.5%); 390821 um; setup not repaired at this stage; hold 1.4 ps at SS, 0.1 ps at FF; 42098 cells at 63.6%; hold buffers 2304 (2.3%)"
top-place-7,holdenite_scu,6_place,-85.6,-901,n/a,n/a,n/a,9984.5,"70 um column (was 45), RTL of top-retime-2, tile views estimated after the tile's tree; 38.1% of the column's rows; worst fill_ready from the merged tiles' reset register; next -37.1 (shear length register)"
top-place-8,holdenite_scu,6_place,0.5,0,n/a,n/a,n/a,10017.2,"70 um column; the tiles' reset register and the fill enable kept apart; tie cells split; setup repair at placement (241 endpoints, 174 resized, SLVT 131 = 0.2%); before repair -174.6 ps; estimated tile views after the tile tree; 38.3% of the column rows"
tile-r08,scu_tile,9_final,-1.5,-2,-3.0,0,0,7350.0,"detailed route clean after 2 h 11 min at 8 threads; extracted setup -1.5 (SS) +28.4 (TT) +45.4 (FF) ps, hold -1.4 (SS) -3.0 (FF) ps; skew 45.4 ps at SS; sign-off tile_full_s3: DRC 0, LVS pass, IR 0.54%, power 24.84 mW; open: slack and three scan-out port buffers"
top-place-9,holdenite_scu,6_place,0.2,0,n/a,n/a,n/a,10017.7,"routed tile views (tile-r08); setup repair of 374 endpoints; SLVT 156 (0.2%); 38.3% of the column rows"
top-place-9,holdenite_scu,7_cts,-26.1,-35,14.9,n/a,n/a,11002.6,"tile pins 378.5 to 386.1 ps, tile registers 8.0 ps after the top mean; top registers 574.7 to 707.4 ps (skew 132.7 ps); hold buffers 851 func and 2208 shift; FF setup +224.8, hold +6.0"
top-place-9,holdenite_scu,8_grt,-165.2,n/a,-403.6,"4752 (all over the tiles, nets to the central pins)",n/a,11002.6,"routed tile views (tile-r08); 6_place +0.2 ps; 7_cts -26.1/+14.9 ps at SS, top register skew 132.7 ps; GRT before repair; stopped on GRT-0116"
tile-r09,scu_tile,7_cts,-8.3,-8,5.0,n/a,n/a,7369.3,"rebuilt from the tile-r08 tree: port buffers on 7 output ports, hold margin 5 ps, shift SDC with 450 ps inputs; hold buffers 2562 (2.5%); SLVT 743 (1.8%)"
tile-r09,scu_tile,8_grt,0.1,0,5.0,0,n/a,7373.5,"setup repair on the global routes (125 resized); M6 window around the centre pins; 391083 um of wire"
tile-r09,scu_tile,9_final,3.0,0,-1.8,0,0,7373.6,"detailed route clean after 1 h 42 min at 8 threads; extracted setup +3.0 (SS), hold +9.7 (SS) -1.8 (FF, two hit_in ports); skew 47.9 ps at SS; sign-off tile_full_s4b: 23 pass; open slack, electrical (10 data pins 0.1-3.2 ps over 320 ps slew); failed clocks (one clock pin 62.4 ps at TT); ECO stopped: its detailed route took the whole tile"
top-route-2,holdenite_scu,6_place,-0.0,0,n/a,n/a,n/a,10018.6,"strip east of the column closed to the placer, strip drivers at their pins' x, scan nets' case lifted for electrical repair; 38.3% of the column rows; SLVT 260 (0.4%); tile-r08 views with the window-opened abstract"
top-route-2,holdenite_scu,7_cts,-12.8,-13,3.4,n/a,n/a,10901.3,"late clock gates moved up their clock path (33 moves) and early ones delayed (3 buffers); top registers 598.6 to 724.2 ps at SS, tile pins 379.2 to 386.8 ps; hold buffers 8019 (5.4%)"
top-route-2,holdenite_scu,8_grt,0.2,0,3.6,0,n/a,10912.9,"guard layer M8 with no capacity keeps M7 free over the tiles: 0 overflow (8,375 without it); 58 min, most of it in extra iterations until the trunks' non-default rule was dropped; SLVT 1052 (1.3%)"
tile-r10,scu_tile,6_place,0.0,0,n/a,n/a,n/a,6749.9,"whole rebuild, flow of commit ceb01ae: slew margin 5%; 37727 cells at 58.4%; SLVT 126 (0.3%)"
tile-r10,scu_tile,7_cts,-8.6,-17,10.0,n/a,n/a,7395.6,"hold margin 10 ps; 2 leaf clock drivers upsized (over 55 ps at SS); hold buffers 2926 (2.9%); SLVT 745 (1.7%); skew 45.6 ps at SS"
tile-r10,scu_tile,8_grt,-0.0,0,10.0,0,n/a,7403.0,"setup repair on the global routes; 391649 um; 111 s"
tile-r10,scu_tile,9_final,0.4,0,1.8,0,0,7403.0,"detailed route clean after 53.5 min at 8 threads; extracted setup +0.4 (SS), hold +1.8 (FF, hit_in[1]); skew 43.4 ps at SS; 0 electrical violators; sign-off tile_full_s5b: SIGNOFF PASS, 26 checks"
top-route-3,holdenite_scu,6_place,0.1,0,n/a,n/a,n/a,10015.3,"whole rebuild on the tile's tree-stage views (tile-r10 7_cts); slew margin 5%; 38.3% of the column rows"
top-route-3,holdenite_scu,7_cts,-26.3,-39,-1.6,n/a,n/a,10887.6,"trunks 0.16 um M7; tile pins 358.7 to 373.3 ps at SS (estimate); top registers 602.4 to 711.8 ps; hold buffers 7860 (5.3%)"
top-route-3,holdenite_scu,8_grt,-4.1,-4,4.5,0,n/a,10902.7,"0 overflow in 8 minutes, trunk rule kept; SLVT 1332 (1.7%)"
top-route-3,holdenite_scu,final,-24.4,-31,-7.2,0,33,10902.7,"detailed route ended after pass 6 at 12 threads (three runs stopped by the out-of-memory killer in pass 7); 33 router markers; tile pins 312.9 to 372.8 ps at SS routed; sign-off top_full_s5 fails slack, lvs (1 short), ir 6.98%, parasitics, electrical, structure, crossings, size, mutants"
tile-r11,scu_tile,final,0.4,0,1.8,0,0,7403.0,"route and finish again on tile-r10 stages; port nets named after their ports (no assign); views byte-identical; sign-off tile_full_s6 SIGNOFF PASS"
top-route-4,holdenite_scu,6_place,0.6,0,n/a,n/a,n/a,10077.9,"south band of 514 port buffers; rows clear of the edges; tile straps an eighth apart; 36.5% of the column and strip rows"
top-route-4,holdenite_scu,7_cts,-11.3,-22,6.4,n/a,n/a,10967.4,"trunk estimate at extracted M7 values, default trunk rule; tile pins 362.6 to 405.2 ps at SS (estimate); top registers 611.9 to 720.8 ps; hold buffers 8827 (5.9%)"
top-route-4,holdenite_scu,8_grt,-1.0,-1,4.2,0,n/a,11026.1,"0 overflow after extra iterations; setup repair on a fifth of failing endpoints; tile scan ports false for functional setup"
top-route-4,holdenite_scu,final,-16.9,-49,-1.5,0,16,11026.1,"detailed route at 6 threads ending after pass 10, 6111 s; 16 router markers; tile pins 300.6 to 362.7 ps at SS routed; sign-off top_full_s6: LVS, parasitics, structure, crossings pass; slack, electrical, IR 7.97%, clocks, exceptions, size fail"
top-route-5,holdenite_scu,8_grt,13.0,0,14.3,0,n/a,11171.1,"M7 pairs across the block, M8/M9 2 um, V6 cut pitch 80 nm, SRAM clock buffers, 337 input port buffers, margins 15 ps; hold buffers 11527 (7.5%)"
top-route-5,holdenite_scu,final,-3.0,-9,-7.1,0,76,11171.1,"route killed in pass 9 at 41 GB, run again ending after pass 8 (76 markers, 36 in the strip between hit_return_in and the new strip stacks); flow reports only, no sign-off run"
top-route-6,holdenite_scu,final,-5.2,-26,-7.1,0,65,11171.1,"M7 pairs clear of the tiles' edge pin tracks (stages to 8_grt as top-route-5); 65 router markers, none left in the strip; sign-off top_full_s8b fails slack, lvs (2 shorts), routing, ir 2.04%, drc (21 V7.AUX.1), clocks, size; electrical passes"
top-route-7,holdenite_scu,8_grt,14.3,0,13.8,0,n/a,11280.4,"two-cut rail stacks, pairs clear of the central pins, SRAM straps, M8 offset, twinned clock leaf drivers, reset synchronizer in the column; tree skew 102.1 ps at SS; hold buffers 12686 (8.2%); not yet routed"
top-route-7,holdenite_scu,final,6.4,0,3.9,0,0,11283.7,"detailed route at 6 threads, 0 router markers after its 3rd optimization pass, 5149 s; Vt ECO 28 swaps (setup -0.0 to +5.3, hold -3.0 to +3.9 at the ECO); sign-off top_full_s9a: slack, lvs, routing, ir (1.65%), drc pass; clocks (port skew 55.9 ps on one register, slew 65.3 ps on 2 pins) and size open"
top-route-8,holdenite_scu,8_grt,14.6,0,13.4,0,n/a,10686.8,"two feeds a tile column tuned on pin plus half the slew's insertion, register tree fed from a strip tap and balanced at SS and FF, clock nets above the leaves on M6 and M7; tree skew 54.6 ps at SS; hold buffers 6534 (4.5%)"
top-route-8,holdenite_scu,final,5.7,0,5.1,0,0,10686.8,"detailed route 5241 s at 6 threads, 0 router markers; clock trim 6 swaps and 17 timing swaps; tile pins within 26.4 ps at SS and 20.1 ps at FF; top registers 3.6 ps from the tiles'; sign-off top_full_s10a: clocks pass, electrical fails on 512 unbuffered hit_return_in ports"
make-signoff-2,holdenite_scu,8_grt,11.7,0,11.2,0,n/a,10705.8,"make signoff from an empty build folder; tree balanced to the tiles on midpoints (0.7 ps at SS, 1.0 ps at FF on the estimate); 512 hit_return_in port buffers; hold buffers 6293 (4.3%)"
make-signoff-2,holdenite_scu,final,18.8,0,4.8,0,0,10709.1,"detailed route 4455 s at 6 threads, 0 router markers; ECO: clock trim (register feed dipping under 28 via pads at 6.1 kohm left 5.5 ps at SS and 6.8 ps at FF on midpoints), 4 max-slew swaps; tile pins within 22.3 ps at SS and 21.1 ps at FF; sign-off top_record: 27 groups pass, goals open; flat reference -7.0 ps at FF"
make-signoff-2,scu_tile,final,0.4,0,1.8,0,0,7403.0,"tile rebuilt from an empty build folder (views identical to tile-r11); sign-off SIGNOFF PASS twice, release bars SIGNOFF PASS (tile_release)"
top_release,holdenite_scu,signoff,18.8,0,4.8,0,0,10709.1,"release bars (signoff run --release) on the final database of make-signoff-2: SIGNOFF FAIL, 28 groups pass (DRC 0 judged, record 18 of 18), goals fail (throughput goal without a figure); 87 min at 6 threads; runs/top-release-1.txt"
hb_bench,holdenite_scu,bench,n/a,n/a,n/a,n/a,n/a,n/a,"sign-off --only design,bench on the RTL of the job counter (commit 7fffecf): 12 runs BENCH PASS, FIGURE tile_tests_per_1000_cycles 500 (job_count 026c to 1fb8, 7500 jobs over cycles 701 to 5700), leafheavy 480; estimate 501 and 482 printed only"
hb_cov,holdenite_scu,bench,n/a,n/a,n/a,n/a,n/a,n/a,"sign-off --only coverage,mutants on the same RTL: lines 1153 of 1153, branches 393 of 393; mutants 26 of 30 (survivors 3, 6, 8, 10) and control 17 of 20 (94, 102, 103)"
strip-rule-1,holdenite_scu,9_route,11.7,0,11.2,0,n/a,10705.8,"make signoff in a clone at commit 2f367b8 (strip rule M6 spacing 0.048 um, no job counter), reusing make-signoff-2 through 6_place; 7_tree and 8_grt as make-signoff-2 on the estimate; detailed route killed by the kernel for lack of memory in its first optimization iteration while a second top route (make-signoff-3) ran beside it (about 27 GB each of 47 GB); not rerun, make-signoff-3 carries the same rule"
make-signoff-3,holdenite_scu,8_grt,14.3,0,9.9,0,n/a,10698.9,"make signoff at commit 11dd87e (job counter, strip's M6 spacing 0.048 um), top from synthesis, the tile reused from make-signoff-2's stages; tree builder 116.2 ps of top skew at SS, 89.1 ps after balancing; tile balance -0.2 ps at SS and 0.3 ps at FF on the estimate"
make-signoff-3,holdenite_scu,final,11.2,0,0.0,0,1,10698.9,"detailed route 5282 s at 6 threads, 1 router marker (Lef58EolKeepOut, M4); feed dipped 30 times again (6.16 kohm); clock trim 24.0 to 7.0 ps; 193 timing swaps; sign-off top_record: slack 36/36 and bench goal 500 pass, port skew 74.6 ps and the marker fail; flat timing fails at FF (reference -7.5 ps, hold -8.1 ps)"
make-signoff-3,scu_tile,final,0.4,0,1.8,0,0,7403.0,"tile stages reused from make-signoff-2 (views identical by checksum); sign-off SIGNOFF PASS"
leaf-balance-1,holdenite_scu,7_tree,n/a,n/a,n/a,n/a,n/a,n/a,"leaf balance of flow/top/tile_clock.tcl tried on make-signoff-3's tree database (placement estimate, SS): moving late leaves up their path or onto another leaf's parent left the top's registers at 95.6 and 81.7 ps (from 89.1); delay buffers for early leaves and upsizing for late ones took them to 62.5 ps (234 buffers, 293 drivers), the form kept in commit 355d849"
route-fix-1,holdenite_scu,9_route,n/a,n/a,n/a,n/a,n/a,n/a,"scripted repair of make-signoff-3's one router marker: the two marker nets' wires taken off and detailed_route run again on the routed database at 6 threads; its first pass covered the whole die at the full route's pace (50% after 12 min, 27.7 GB, 148 violations counted) and was stopped before the next top route; not a stage of the flow"
mut6-1,holdenite_scu,bench,n/a,n/a,n/a,n/a,n/a,n/a,"search for a bench case that fails survivor 6 of run hb_cov (row-2 dispatcher, bit 2 of the pointer in the compare of slot 5), on dispatcher copies outside the repository under make throughput: the copy faulty at slot 5 gave 500 and 498 (RTL 500 and 480); 18 more level-4 mixes with all-row masks gave the mutant 500 in all and the RTL 500 in 17 and 499 in one (seed 3); per-pair random row masks gave 463 to 480; row-2-only walks caught the mutant only by slot placement, which judges the free order of service; no case added"
make-signoff-4,holdenite_scu,final,9.5,0,5.1,0,0,10718.6,"top from 7_tree at commit 355d849 (leaf balance, strip at M6's own spacing), reusing make-signoff-3 through 6_place; tree-stage top skew 62.5 ps at SS; route 0 markers; routed top registers 102.2 ps at SS; one tile feed dipped 40 times (pads take 0.072 um as wide shapes), tile pins 74.9 ps at SS; sign-off clocks group only (ms4_clocks): port skew 52.1 ps at SS, 1 of 1802 over"
make-signoff-5,holdenite_scu,final,8.9,0,6.0,0,23,10718.6,"top from 8_keepout at commit 87373f8 (M6 keep-out over the strip across its full width, port registers' clock trim), reusing make-signoff-4 through 8_grt; route 5910 s with 23 markers against the keep-out (taken out before the final database); strip nets dip at most 11 times; tile pins 58.4 ps at SS (row 0 late); top registers 94.4 ps at SS; port trim 58.3 to 49.0 ps; own checks all pass (flat reference -0.8/-1.1 ps, skew across the hierarchy 79.9/77.1 ps); sign-off top_record5 with --record"
top_full5,holdenite_scu,signoff,8.9,0,6.0,0,0,10722,"sign-off of make-signoff-5's final database (commit 87373f8) with the empty pending list, comparing top_record5's figures: SIGNOFF PASS, 29 groups, 2439 s at 12 cores"
feed-route-1,holdenite_scu,final,n/a,n/a,n/a,n/a,n/a,n/a,"reading of make-signoff-5's routed strip clock nets (DEF and SS SPEF, nothing rerun): no strip net runs on M6; the row-0 tile feeds run 185 to 196 um on M4 (4.0 and 4.0 kohm straight, 5.6 and 5.5 kohm with a track step about every 4 um) against the tuning's 2.4 kohm at M6's 12.2 ohm/um, the cause of row 0's lateness; register feed 6.93 kohm on M4 and M5"
checks-5,both,checks,-24.4,n/a,-36.6,n/a,n/a,n/a,"make checks on run top-route-3: hold share, SLVT share (top 1.68%, whole block 1.82% of 592,916 cells), utilization (column 53.9%), channels and facing pins (52 groups at zero offset) and pass-through latency (3 on all 512 bits) pass; flat timing fails at SS (setup -24.4 ps, hold -36.6 ps on tile verdict_out into the top's collector in rows 1 and 2 of column 0) and at FF (hold -14.8 ps on the same path), finds no timed path on the scan hops between tiles in the shift mode (44 a corner), and skew across the hierarchy reads 128.4 ps at SS on rst_n from the strip's reset register into the tiles against 100 ps (99.4 ps at FF). Described in the record of run top-route-3, section Sign-off and the project's checks."
checks-6,both,checks,-16.9,n/a,-47.6,n/a,n/a,n/a,"make checks and make scan-block on runs top-route-4 and tile-r11: scan shift passes through all 8 chains; hold-buffer share (tile 2.96%), SLVT, utilization (tile 58.0% at the start, 64.0% final), channels and facing pins and pass-through latency pass; flat timing fails (hold -47.6 ps at SS and -14.7 ps at FF on verdict_out of rows 1 and 2, column 0, into the top's collector; setup -16.9 ps at SS) and skew across the hierarchy fails at SS on rst_n (the tiles' reset registers 121 to 140 ps before the strip register); the scan hops, untimed in the shift mode at first, are timed and pass at SS and FF once the check frees scan_en in that mode. Described in the record of run top-route-4, section Checks (run checks-6), and in Holdenite-SCU verification, section Layout and timing checks."
checks-cts-1,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,"Database checks on the tile after its clock tree and hold repair and on the placed top, with the tile's floorplan database of the same flow run: hold buffers fail (5,970 cells, 435.2 of 7,566.4 um2, 5.75% of the tile's cell area; failed because that clock-tree log holds no hold-repair line), SLVT share (tile 2.48%, top 0.00%, block 2.16%), utilization (tile 57.9% at the floorplan, 65.5% after the tree, top column 61.9%, strip 66.4%), channels and pins (17 channels of 1.920 um, 52 facing groups at offset 0) and pass-through (3 registers on each of the 512 bits) pass; also the first run of six deliberate faults, each check failing on its fault (e.g. hold buffers 14.32% with hold_heavy). Described in Holdenite-SCU verification, section Layout and timing checks, subsections Results and Failing on purpose."
checks-cts-2,both,checks,-946.4,n/a,n/a,n/a,n/a,n/a,"Flat timing on the tile after its clock tree and the placed top, on stand-ins with placement estimates, SS and func only: fails (tile-to-tile hold operand -50.8 ps, verdict -8.6 ps, hit -52.5 ps, scan_* -94.0 ps; top to tile hold -607.2 ps on hit_return_in; tile to top setup -268.2 ps on the scan outputs; whole block setup -946.4 ps in the shear unit); clock skew fails as tile to tile only (at most 23.3 ps), with every tile register about 540 ps after the tile's clk pin, a difference not yet explained; also the first run of the late_tile_clock fault (skew 136.3 ps against 0.7 ps without it). Described in Holdenite-SCU verification, section Layout and timing checks, subsections Results and Failing on purpose."
checks-place-0,both,checks,n/a,n/a,n/a,n/a,n/a,n/a,"Flat timing with the slow_boundary fault (the driver of operand_in[5] of tile (0, 1) made 100 times slower) on the placed tile of run tile-r05 and the placed top of run top-place-5, ideal clocks: FAIL, r0c1.operand_in<-r0c0.operand_out setup slack -987.1 ps (758.3 ps without the fault). Described in Holdenite-SCU verification, section Layout and timing checks, subsection Failing on purpose."
s1_top_bench3,holdenite_scu,bench,n/a,n/a,n/a,n/a,n/a,n/a,"Top bench at ROWS = 3: all 12 runs pass, bench_tile_tests_per_1000_cycles=501, bench_false_rejects=0. Described in Row count after trial synthesis."
s2-cov_top,holdenite_scu,coverage,n/a,n/a,n/a,n/a,n/a,n/a,"Coverage of the top before the stack_wait and edge additions: 1061 of 1066 lines and 357 of 359 branches; the two branches left were the read of stack macro 0 that waits behind a queued write and the ceiling of a positive tmax that carries into bit 23 of the code. Described in Holdenite-SCU verification, section Coverage."
s2-cov_top3,holdenite_scu,coverage,n/a,n/a,n/a,n/a,n/a,n/a,"Coverage of the top on the RTL before the retiming: 1066 of 1066 lines and 359 of 359 branches. Described in Holdenite-SCU verification, section Coverage."
s2-e3_mut_top,holdenite_scu,mutants,n/a,n/a,n/a,n/a,n/a,n/a,"Mutant run on the top: survivor 4 held propagate_bits[344] of the final adder of vector 1's position product at one (the level-2 group propagate of bits 9 to 6), which clears about half of some products that end in a long run of ones; the carry-run pairs at the end of the edge case (tags 07df to 07e2) catch it in run s3_mut_top. Described in Holdenite-SCU verification, section Mutants."
s2-mut_top2,holdenite_scu,mutants,n/a,n/a,n/a,n/a,n/a,n/a,"Mutant run on the top in the draw before the retiming: survivor 5 cleared bit 2 of the row-2 round-robin pointer in its compare, so row 2 served some slots again before the ones above them, an order the interface leaves free; the same fault is mutant 6 of runs top_mut_s6 and hb_cov. Described in Holdenite-SCU verification, section Mutants."
s2_cov_top_merge,holdenite_scu,coverage,n/a,n/a,n/a,n/a,n/a,n/a,"Coverage of the top on the retimed RTL, before the job counter: 1143 of 1143 lines and 391 of 391 branches. Described in Holdenite-SCU verification, section Coverage."
s2_top_bench_merge,holdenite_scu,bench,n/a,n/a,n/a,n/a,n/a,n/a,"Top bench: all_survive, rows, fill_busy (with its fill_window phase) and reset pass; workload gives 501 at survival 0.574; leafheavy passes and prints 482 tests per tile per 1000 cycles over 240 pairs. Cited in the Design review, rows 1, 2, 3, 8, 11, 14 and 15."
s3_mut_bench,holdenite_scu,bench,n/a,n/a,n/a,n/a,n/a,n/a,"Sign-off bench at commit 58b665e: 0 false rejects in every bench run; the bench's port-side figure gave 501 tile tests per 1000 cycles on the sustained workload and 482 over 240 pairs of leaf-heavy walks, a figure the bench now prints as an estimate only. Described in Holdenite-SCU, section Targets, and in History of the top's layout, section Figures that have since changed."
s3_mut_top,holdenite_scu,mutants,n/a,n/a,n/a,n/a,n/a,n/a,"Mutant run on the top: the first two carry-run pairs at the end of the edge case catch survivor 4 of run s2-e3_mut_top, and otherwise the run caught the same mutants as s2-e3_mut_top; survivor 21 was taken for an equivalent mutant of the slot table compare (the fill_records case catches it in run top_mut_s6), and the four control survivors (94, 96, 102, 103) change timing only. Described in Holdenite-SCU verification, section Mutants."
throughput-3,holdenite_scu,throughput,n/a,n/a,n/a,n/a,n/a,n/a,"make throughput (the bench with the count at the array) for the job counter: workload 500 (rows 2500, 2500, 2500 jobs over cycles 701 to 5700, job_count growth 7500) and leafheavy 480 (rows 1250, 1239, 1117 over cycles 573 to 3072, growth 3606); the rows' sum and the port agree in both runs, whose last request beats were taken at cycles 6458 and 3356. Described in Holdenite-SCU verification, section Count at the array."
throughput-diag-1,holdenite_scu,throughput,n/a,n/a,n/a,n/a,n/a,n/a,"Trace of the dispatchers and the slot manager in the leafheavy window, taken with a monitor kept outside the repository: of the 144 bus cycles lost (11 in row 1, 133 in row 2), 143 fall in cycles in which the row has a free slot and no slot with work and one is a row-2 leaf job held back for a result-queue reservation; 154 of the 183 intervals between pairs taken in the window lie at 4 to 6 cycles; no RTL changed. Described in Holdenite-SCU verification, section Count at the array, and in the record of run throughput-1."
throughput-fail-3,holdenite_scu,throughput,n/a,n/a,n/a,n/a,n/a,n/a,"make throughput-fail on a copy of the row dispatcher whose row-2 round-robin compares lose bit 2 of the pointer (the fault of mutant 6 in every compare of the row): workload rows 2500, 2500, 2495, figure 499 (estimate 499), the count and the bench fail; leafheavy rows 1250, 1238, 1247, figure 498 (estimate 497), recorded, bench passes. Described in Holdenite-SCU verification, section Checks seen failing."
tile_full_s3b,scu_tile,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"Sign-off with --record on the final database of run tile-r08, a repeat of sign-off run tile_full_s3 with the corrected shift SDC; the record gives one outcome for the two: every physical check passes (DRC 0 of 258 rules, LVS traced, IR 0.54% against 1%, port register skew 25.3 ps against 50 ps, power 24.84 mW at TT), slack open (setup -1.5 ps at SS on hit_out[8], hold -1.4 ps at SS and -3.0 ps at FF on 15 endpoints) and electrical open (three scan outputs on the QN net of their chain's last register). Described in the record of run tile-r08, section Sign-off."
tile_full_s4b,scu_tile,signoff,3.0,n/a,-1.8,n/a,n/a,n/a,"Sign-off with --record at -j 8 on the final database of run tile-r09 after the netlist fix of operand_out[0] (sign-off tile_full_s4 had failed structure and both equivalence checks): SIGNOFF FAIL, 23 passed; failed clocks (clock slew 62.4 ps at TT against 60 ps on 1 of 8250 pins), open slack (hold -0.001794 ns at FF, hit_in[0] to hit_out[0]_reg/D, 2 of 16530 endpoints) and electrical (10 pins over 0.32 ns at SS, worst 0.3232 ns), the same three in the shift mode; setup +3.0 ps at SS, power 24.98 mW; DRC, LVS (traced), routing, IR, equivalence, gate-level simulation, bench, coverage and mutants pass. Described in the record of run tile-r09, section Sign-off."
tile_full_s5,scu_tile,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"Sign-off with --record at -j 8 on the final database of run tile-r10: every check passed but slack, electrical and clocks, which failed on their pending rows alone (""nothing fails under the pending row""); with those three rows taken out, the same command (run tile_full_s5b) gave SIGNOFF PASS. Described in the record of run tile-r10, section Sign-off."
top_exc_s6,holdenite_scu,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"Sign-off with --only exceptions after the reset's two exceptions got their comment above them again (sign-off run top_full_s6 failed exceptions because the tile-scan block stood between them): passes. Described in the record of run top-route-4, section Sign-off (run top_full_s6)."
top_full_s5,holdenite_scu,signoff,-24.4,n/a,-7.2,n/a,n/a,n/a,"Sign-off with --record at -j 8 on the routed top of run top-route-3 with the routed tile views: fails slack (setup -24.4 ps at SS on 2 of 25,787 endpoints, hold -7.2 ps at FF on 17 and -0.7 ps at TT on one), lvs (one short, VDD to hit_return_in[19], [32] and [45]), ir (6.85% VDD, 6.98% VSS against 2%), parasitics and electrical (the 512 hit_return_out ports with no top wire and no port buffer), structure (4 constant outputs, 53 unread inputs), crossings (rst_n), size (63,032 cells against 48,000) and mutants (25 of 30 against 85%); bench, design, coverage, equivalence, RTL equivalence, gate-level simulation, placement, grid, macros, corners and power pass; the run was still in DRC when its record was written. Described in the record of run top-route-3, section Sign-off and the project's checks."
top_full_s6,holdenite_scu,signoff,-16.9,n/a,-1.5,n/a,54424,n/a,"Sign-off with --record at -j 10 on the routed top of run top-route-4, 61 minutes (18 in DRC): SIGNOFF FAIL, 16 passed, bench 15 of 15, coverage 1144/1144 lines and 391/391 branches, mutants 26 of 30 and 17 of 20 among them; structure, crossings, lvs, parasitics, levels and record fail only on stale pending rows, exceptions on a lost comment; open size (63,032 cells against 48,000), routing (16 router markers), ir (7.97% VDD, 7.74% VSS, worst in the south band), drc (54,424 V6.S.1-2-3 markers in the grid's via arrays), slack (setup -16.9 ps at SS on 6 endpoints, hold -1.5 ps at FF on 6), clocks (clock slew 118.4 ps at TT on 16 pins, port registers up to 74.6 ps from the mean) and electrical (3 data pins over the slew limit, 4 inputs with no port buffer). Described in the record of run top-route-4, section Sign-off (run top_full_s6)."
top_full_s8a,holdenite_scu,signoff,-3.0,n/a,-7.1,n/a,n/a,n/a,"Sign-off in full at -j 8, 75 minutes, on the layout of run top-route-5 with the tile views of run tile-r11: SIGNOFF FAIL, 22 groups passed; failed lvs (2 shorts, VSS and VDD with column nets on M3) and electrical (only its stale pending row); open size (63,032 cells against 48,000), routing, ir (VSS 2.04%, 14.3 mV, at stack register file 1), drc (14 M5.S.2 and 2 M5.AUX.3 at the strip's top rail, 21 V7.AUX.1 where row 1's tile straps end in an M8 VDD rail; no V6 spacing marker left), slack (setup -3.0 ps at SS on 4 endpoints, hold -7.1 ps at FF on 7) and clocks (clock slew 66.4 ps at TT on 5 pins, port skew 83.4 ps at SS on the reset synchronizer). Described in the record of run top-route-5 and in Holdenite-SCU top floorplan, sections Power and Clock, reset and test signals."
top_full_s8b,holdenite_scu,signoff,-5.2,n/a,-7.1,n/a,21,n/a,"Sign-off with --record in full at -j 8, 72 minutes, on the layout of run top-route-6: SIGNOFF FAIL, 21 groups passed; failed lvs (2 shorts, VDD and VSS with column nets on M3) and electrical (only its stale pending row); open size, routing (64 rule markers and 20 shorts), ir (VSS 2.04% at stack register file 1), drc (21 V7.AUX.1 markers only), slack (setup -5.2 ps at SS on 10 endpoints, hold -7.1 ps at FF on 7) and clocks (clock slew 66.5 ps at TT on 5 pins, port skew 83.5 ps at SS on the reset synchronizer). Described in the record of run top-route-6."
top_record,holdenite_scu,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"The name stands for two sign-offs with --record: on the final database of run make-signoff-2, after the open-items row of the port buffers was removed, SIGNOFF OPEN with 27 groups passed and the goals open (the bench's throughput goal had no figure); on the final database of run make-signoff-3, 3,817 s, SIGNOFF FAIL with 26 passed, clocks failing (port skew 74.6 ps at SS against 50 ps, 7 of 1804 port registers) and routing failing (one Lef58EolKeepOut marker on M4), setup +11.18 ps, hold 0.0 ps, IR drop 1.65% and bench_tile_tests_per_1000_cycles 500 passing its goal. Described in the records of run make-signoff-2 (section Verdicts) and run make-signoff-3 (section Top sign-off), and in Holdenite-SCU release 1.0, section Verdicts."
top_size_s10,holdenite_scu,size,n/a,n/a,n/a,n/a,n/a,n/a,"Count of the top's synthesized cells at commit f864d1b, after the specification's limit was corrected to 64,000 cells: 68,185 cells against 96,000. Described in History of the top's layout, section Figures that have since changed."
strip-route-1,holdenite_scu,9_route,n/a,n/a,n/a,n/a,n/a,n/a,"experiment outside the flow (runs/strip-route-1.tcl): make-signoff-5's 8_keepout database with only the 28 strip clock nets, detailed route 4 passes at 4 threads, four treatments of M6 over the strip: the flow's keep-out 0% of the long nets' length on M6 (8 markers), blockages on the near-rail tracks 69.9% with up to 29 VIA45, none 95.5% with dips of 40 and 39 (as make-signoff-4), a track pattern at the rail middles 85.6% with at most 10 VIA45 and 0 markers; not tried in a full route"
flat-annotation-1,holdenite_scu,checks,n/a,n/a,n/a,n/a,n/a,n/a,"reading of the 9,757 drivers that flat timing leaves without parasitics on make-signoff-5 (both final netlists, tile SPEF by path, spliced top SPEF, SS, in sta with a script outside the repository): every one drives no load; 9,590 dummy clock loads (clkload*, 9,324 in the tiles), 114 unused SRAM data outputs, 53 unread fill_data inputs"
make-signoff-6,scu_tile,final,0.4,0,1.8,0,0,7403.0,"make signoff THREADS=8 in a clean clone of commit dba354e with an empty build folder, one invocation: every tile stage rebuilt (route 2979 s, 0 markers), stamps and views equal to make-signoff-5's (SPEF but for the date line); tile sign-off SIGNOFF PASS (27 groups), scan-tile 4 of 4 chains, reset-x pass"
make-signoff-6,holdenite_scu,final,8.9,0,6.0,0,23,10718.6,"the top in the same make signoff from synthesis (route 6031 s at 6 threads, 23 markers against the keep-out, gone from the final database): stamps, routed and final databases equal to make-signoff-5's byte for byte; block sign-off SIGNOFF PASS (29 groups, record 20 of 20 compared); own steps all pass (throughput 500 and 480, scan-block 8 of 8, flat timing, skew 79.9/77.1 ps); make signoff: all steps passed, 5 h 31 min"
tile_release2,scu_tile,signoff,0.4,0,1.8,0,0,7403,"signoff run --release -j 4 on make-signoff-6's tile: SIGNOFF PASS, 27 groups, 793 s"
handoff-3,both,handoff,n/a,n/a,n/a,n/a,n/a,n/a,"make handoff, handoff-check and array-report on make-signoff-6: 26 views (manifest runs/handoff-manifest-4.txt); handoff-check fails on the models' missing OCV derate (block up to +40.8 ps hold at SS, +34.4 ps setup at FF; tile +14.6 ps hold at FF); array report passes (17 channels, 4,361 facing pins, 512 bits at 3 registers)"
top_release2,holdenite_scu,signoff,8.9,0,6.0,0,0,10722,"signoff run --release -j 8 on make-signoff-6's final database, after the block's sign-off in make signoff had ended (a first run beside that sign-off was stopped by a memory watchdog): SIGNOFF PASS, 29 groups, record 20 of 20, 3552 s"
sustained-1,holdenite_scu,throughput,n/a,n/a,n/a,n/a,n/a,n/a,"make throughput with the sustained runs (85-job level-4 pairs, window 1000 cycles after the first request beat, 5000 cycles on all rows and 2000 on one row, a job needed in every bus cycle) on the RTL of commit ce457b5: ROWS = 3, rows 0 to 2 7489 of 7500 jobs (rows 2500, 2491, 2498; 499), the same with every leaf kept, row 0 and row 1 alone 1000 of 1000 (500), row 2 alone 998 of 1000 (499); ROWS = 4 from a package copy, all rows 9897 of 10000 (rows 2487, 2470, 2470, 2470; 494), each row alone 988 of 1000 (494); port and rows agree and every record right in all ten runs; workload 500 and leafheavy 480 as before. Described in Holdenite-SCU verification, section Sustained runs at full rate."
sustained-2,holdenite_scu,throughput,n/a,n/a,n/a,n/a,n/a,n/a,"make throughput SIM_THREADS=4 at commit f372647 (RTL of commit 0f12fb0, the row dispatcher serving roots first and then the oldest walk): every sustained run at full rate, ROWS = 3 rows 0 to 2 7500 of 7500 (also with every leaf kept), each row alone 1000 of 1000; ROWS = 4 all rows 10000 of 10000, each row alone 1000 of 1000; workload 500; leafheavy 500 on the count but failed, its request link idle in 8 cycles of its window because its case ran out of pairs at the full rate"
throughput-5,holdenite_scu,throughput,n/a,n/a,n/a,n/a,n/a,n/a,"make throughput SIM_THREADS=4 on the RTL of commit 0f12fb0 with the leafheavy case at 320 pairs: every run passes; leafheavy 500 (rows 1250 each, 3750 jobs), workload 500, sustained runs at full rate on three and four rows. Described in Holdenite-SCU verification."
throughput-fail-4,holdenite_scu,throughput,n/a,n/a,n/a,n/a,n/a,n/a,"make throughput-fail with the row dispatcher's root priority taken out (candidate = eligible): workload 7499 jobs (499), sustained_0111 7497 of 7500; every record right; the target passes on the rate failure, 45 s"
bench-list-1,holdenite_scu,bench,n/a,n/a,n/a,n/a,n/a,n/a,"Verilator build of the twelve sign-off bench runs of design.json with the sustained run in place of smoke: all pass, workload 500, leafheavy 500, sustained 7500 and 1000 jobs; the sustained run fails on the dispatcher without the root's priority (7497)"
fn1,holdenite_scu,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only design,bench,coverage,mutants -j 6 at commit b3d213f (RTL of 0f12fb0): SIGNOFF PARTIAL, the four groups pass; bench 15 of 15; lines 1164/1164, branches 398/398; mutants 26 of 30 and 16 of 20, survivors 3, 7, 8, 10 and 94, 102, 103, 108. Record dispatch-order-1."
fn2,holdenite_scu,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only design,bench,coverage,mutants -j 4 at commit 61db2d2 (bench with the end-order check and the edge case's tmin burst): the four groups pass; mutants 27 of 30 (survivor 8 caught by the edge case) and 16 of 20 (survivor 108 stays). Record dispatch-order-1."
tile_ss,scu_tile,signoff,0.4,0,1.8,0,0,7403,"signoff run signoff/scu_tile.toml -j 4 at commit 002c58e on the tile of run order-1 (the layout of make-signoff-6 rebuilt, equal final figures), drop analysed at SS: 26 groups pass, IR 0.57% VSS (3.61 mV) and 0.52% VDD (3.25 mV) of 0.63 V; power 21.07 mW at SS on test=columns; record fails only on power_mw (21.067 against 25.045 recorded at TT), runs/signoff.csv updated"
fn3,holdenite_scu,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only design,bench,coverage,mutants -j 4 at commit 65316f9 (bench with the walk_age phase of the sustained run): the four groups pass; bench 15 of 15; lines 1164/1164, branches 398/398; mutants 27 of 30 and 17 of 20, survivor 108 caught, survivors 3, 7, 10 and 94, 102, 103 left, as traced in the verification plan"
ci-local-1,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of commit b351651 with an empty HOME and THREADS=4, beside the top's layout: make test all steps passed (8 passed, 0 failed), 12 min 55 s"
order-1,both,route,5.2,0,5.1,0,26,11029,"make tile-gds tile-reports tile-views and make top-gds top-reports top-views THREADS=8 in a clone of commit 002c58e (RTL of 0f12fb0) with an empty build folder: tile figures equal to make-signoff-6's; top 69376 cells synthesized, global route overflow 0, detailed route 6895 s at six threads, 26 markers all against the strip keep-out, final setup +5.2 ps SS, hold +5.1 ps FF, 79927 cells, tile pins 73.2/70.7 ps. Record order-1."
top_slack1,holdenite_scu,signoff,5.2,0,5.1,n/a,n/a,11029,"signoff run --only slack -j 4 on run order-1's final database: 36 of 36 items pass, setup +5.19 ps at SS (into row 0's dispatcher), hold +5.07 ps at FF"
top_ir_ss,holdenite_scu,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"signoff run --only power,ir -j 4 on run order-1's final database, drop at SS: power 304.4 mW on test=workload at SS, IR 1.70% VDD (10.7 mV) and 1.71% VSS (10.8 mV) of 0.63 V, both groups pass"
checks-11,holdenite_scu,checks,n/a,n/a,-13.2,n/a,n/a,n/a,"make checks -j 6 on run order-1: flat timing fails at FF, hold -13.2 ps (func) and -1.7 ps (shift) on r0c0.hit_in from the top; SS passes; skew across the hierarchy, hold share, SLVT, utilization, channels and pass-through pass"
top_rec,holdenite_scu,signoff,5.2,0,5.1,n/a,n/a,11032,"signoff run --only placement,routing,power,bench,slack,constrained,exceptions,size --record -j 6 on run order-1's final database (commit 58023aa): the eight groups pass; 22 figures written to runs/signoff.csv: power 304.39 mW at SS, cell area 11032.4 um2, wire length 545457 um, 53916 timed endpoints, synthesized cells 69359, leaf-heavy bench 500, the sustained bench runs 7500 and 1000 jobs"
model-gap-1,holdenite_scu,analysis,n/a,n/a,-13.2,n/a,n/a,n/a,"scratch STA sessions on run order-1's final netlists, SPEF and views (not in the repository): hold into r0c0.hit_in from the top +8.3 ps from the tile's FF model, -13.2 ps flat (21.6 ps); setup +79.8 against +49.7 ps at SS (30.1 ps); the model carries no OCV derate (same constraints written with derates and with all at 1.0) and an ideal clock edge (26.7 ps slew at the pin adds 6.2 ps of latency inside the tile); over 66 groups the gap runs from -7.4 to +36.1 ps. Record order-1."
hold-eco-1,holdenite_scu,eco,5.2,0,-15.3,n/a,n/a,n/a,"scratch hold ECO on run order-1's 9_vt database with the tile clock pins at hold 33 ps and setup 65 ps of uncertainty: hold -15.3 ps func and -11.7 ps shift before repair, 131 hold buffers on 121 paths into r0c0.hit_in, 262 nets rerouted; the detailed route counted 1032745 markers at 10% of its first pass and crashed (checkConnectivity break, net res_data[17]). Not kept. Record order-1."
hold-eco-2,holdenite_scu,eco,n/a,n/a,n/a,n/a,n/a,n/a,"as hold-eco-1 with the guides of 84486 untouched nets cleared (1445 guides left): the same marker counts in the first pass; stopped at 50% of it at 37 GB. Not kept. Record order-1."
order-2,holdenite_scu,grt,8.7,0,8.9,0,n/a,11029,"commit 32f15bc, tile clock-pin margins in the global route's repair and the VT ECO, from run order-1's tree: setup repair from -153.7 ps (tiles' rst_n) resized 575 cells, hold repair 654 buffers, report setup +8.7 ps SS, hold +8.9 ps FF, 6002 hold buffers as in order-1, no buffer on the paths into r0c0.hit_in; stopped in detailed route, reverted in commit b0a4a4c. Record order-1."
grt-rebuild-1,holdenite_scu,grt,8.7,0,8.9,0,n/a,11029,"make build/holdenite_scu/8_keepout.odb THREADS=8 at commit b0a4a4c, 1174 s: 79927 cells, SLVT 1988, equal to run order-1's routed database instance for instance (80019 instances, masters and locations); that routed database kept and dated after the new route stamp. Record order-1."
make-signoff-7,both,signoff,5.2,0,5.1,0,26,11032,"make signoff THREADS=8 in a clean clone of commit a23bbf2 with the build folder of run order-1: every stage stamp equal; SIGNOFF PASS scu_tile (27 groups) and SIGNOFF PASS holdenite_scu (29 groups); reset-x, throughput, scan-tile, scan-block pass; make checks fails on flat timing at FF (hold -13.2 ps func, -1.7 ps shift, r0c0.hit_in from the top), the other checks pass; skew across the hierarchy 50.0/59.1 ps; 1 h 59 min. Record make-signoff-7."
handoff-4,both,handoff,n/a,n/a,n/a,n/a,n/a,n/a,"make handoff handoff-check array-report THREADS=2 in the build folder of run make-signoff-7: 26 views, manifest runs/handoff-manifest-5.txt; handoff-check fails as before (block +40.4 ps setup at res_ready at TT, +34.5 at FF; tile +14.6 ps hold at hit_in[5] at FF); array-report 17 channels, 4361 facing pins, 512 bits, excerpt runs/array-report-3.txt. Record handoff-4."
ci-local-2,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of commit c2bbb68 with an empty HOME and THREADS=4: make test all steps passed (8 passed, 0 failed), about 13 min"
drt-test-1,holdenite_scu,route,n/a,n/a,n/a,n/a,n/a,n/a,"detailed_route -droute_end_iter 1 at six threads on run order-1's 9_route.odb with nothing changed: 81 markers at 10% of the first pass, 190 at 60%, stopped there at 28 GB; against 1032745 at 10% on the finished database of run hold-eco-1. Record order-1."
hold-eco-3,holdenite_scu,eco,5.7,0,-17.3,n/a,n/a,n/a,"make build/holdenite_scu/9_hold.odb at commit 57bdbba (hold ECO before the VT ECO, on a finished copy of 9_names.odb and its SPEF, no extraction in the session; tile clock pins at hold 33 ps and setup 60 ps of uncertainty; slacks before repair, with those margins): 161 endpoints, 184 hold buffers, worst +1.6 ps after repair; detailed route 102 markers at 20% of pass 0, 302 after it, 228 after pass 1, stopped in pass 2 by DRT-1231 on g_row[0].u_dispatcher.context_high[236]_reg/D. Not kept. Record hold-eco-4."
hold-eco-4,holdenite_scu,eco,5.2,0,-15.3,n/a,n/a,n/a,"make build/holdenite_scu/9_hold.odb at commit 00a0e6f (hold ECO after the VT ECO, on 9_vt.odb with the SPEF of 9_vt_in; same margins; slacks before repair): 121 endpoints, all into tile (0, 0), 130 hold buffers on hit_return_in nets, worst +3.7 ps (func), shift +5.1 ps; detailed route 216 and 215 markers after passes 0 and 1, DRT-1231 in pass 2 on the same pin; with that net's wires destroyed, 431 and 430, then DRT-1231 on two SE pins; stopped. Not kept; stage off by default. Record hold-eco-4."
ci-local-3,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of commit daca5b4 with an empty HOME and THREADS=4: make test all steps passed (8 passed, 0 failed), about 20 min beside run drt-test-3"
pa-check-1,holdenite_scu,eco,n/a,n/a,n/a,n/a,n/a,n/a,"scratch OpenROAD session on 9_vt.odb of run order-1: 0 of 276423 connected standard-cell pins without a preferred access point, as stored and after pin_access; the three pins of run hold-eco-4's DRT-1231 stops have one each. Record hold-eco-4."
drt-test-3,holdenite_scu,route,n/a,n/a,n/a,n/a,n/a,n/a,"detailed_route -droute_end_iter 3 at six threads on run order-1's 9_route.odb with nothing changed: 243 markers after pass 0 (28 min 32 s) and pass 1 (26 min 29 s), peak 28.5 GB; pass 2 stopped at 50% on DRT-1231 at g_row[0].u_dispatcher.context_high[236]_reg/D, as the hold ECO did. Record hold-eco-4."
hold-eco-5,holdenite_scu,eco,n/a,n/a,3.7,n/a,0,n/a,"scratch copy of flow/top/hold_eco.tcl at commit bb0c083 with the 89 nets' non-default rules (clock roots) taken off before the detailed route, on 9_vt.odb with the SPEF of 9_vt_in: 121 endpoints, 130 hold buffers (+3.7 ps with the tile margins); route 0 violations after pass 0 (20 min, peak 32.9 GB); finish and make check-flat-timing on the scratch files: FLAT PASS and SKEW PASS at SS and FF in both modes, r0c0.hit_in hold +4.2 ps func and +15.1 ps shift at FF, setup +27.1 ps at SS; not signed off, not kept in the build. Record hold-eco-4."
ci-local-4,both,ci,n/a,n/a,n/a,n/a,n/a,n/a,".ci/run on a clean clone of commit f06f88f with an empty HOME and THREADS=8: make test all steps passed (8 passed, 0 failed), about 10 min"
hold-eco-6,holdenite_scu,eco,n/a,n/a,3.7,n/a,0,n/a,"make build/holdenite_scu/9_hold.odb at commit 9c69cbd (TOP_HOLD_ECO on by default), six threads, on run order-1's 9_vt.odb: 121 endpoints, 130 hold buffers, route 0 violations after pass 0, 1609 s; the database equals run hold-eco-5's byte for byte, whose 89 clock-root nets are routed as in order-1 (DEF probe). Record hold-eco-4."
make-signoff-8,both,signoff,5.2,0,5.0,0,0,11042,"make signoff THREADS=8 in a clean clone of commit 9c69cbd (hold ECO on by default) with the build folder of run order-1 holding run hold-eco-6's 9_hold.odb: every stage stamp up to the hold ECO equal; SIGNOFF PASS scu_tile (27 groups) and SIGNOFF PASS holdenite_scu (29 groups, record 24 of 24); reset-x, throughput, scan-tile, scan-block and make checks pass (flat timing at SS and FF in both modes: r0c0.hit_in hold +4.2 ps func, +15.1 ps shift at FF; overall setup +5.2 ps SS, hold +2.7 ps FF); skew across the hierarchy 50.0/59.2 ps; make signoff: all steps passed; 2 h 4 min. Record make-signoff-8."
handoff-5,both,handoff,n/a,n/a,n/a,n/a,n/a,n/a,"make -k handoff handoff-check array-report THREADS=2 and make top-route-image in the build folder of run make-signoff-8: 26 views, manifest runs/handoff-manifest-6.txt (tile views equal to handoff-4's); handoff-check fails as before on the models' missing derate (block +40.4 ps setup at res_ready at TT, +34.6 at FF; tile +14.6 ps hold at hit_in[5] at FF); array-report 17 channels, 4361 facing pins, 512 bits, excerpt runs/array-report-4.txt; route picture. Record handoff-5."
