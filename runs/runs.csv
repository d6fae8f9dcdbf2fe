run,level,what changed,stage reached,setup wns ps,setup tns ps,hold wns ps,overflow,drc,cell area um2,record
1,tpc_lane,first placement; 190.08 um core; test controls held by case analysis in the flow,detailed placement (report hook stopped on STA-0562),+266.6 (after resizing),0,-13.0 (after resizing),0.91% of tiles (global placement),not run,-,tpc_lane_placement.rst
2,tpc_lane,test controls free in the flow,detailed placement,+242.6,0,-11.1,-,not run,-,tpc_lane_placement.rst
3,tpc_lane,RTL update; flow health check added,global placement (health check failed on supplies),-,-,-,-,not run,2541,tpc_lane_placement.rst
4,tpc_lane,core 145.80 um from the trial synthesis; global_connect after placement,detailed placement,+263.7,0,-0.8,1.13% of tiles (global placement),not run,2457,tpc_lane_floorplan.rst
5,tpc_lane,datapath halves as placement regions,global placement failed (GPL-0305),-,-,-,-,not run,-,tpc_lane_placement.rst
6,tpc_lane,core 165.24 x 50.22 um for a 2.5 to 1 top; bands beside S0 and S3 widened,detailed placement,+268.7,0,-0.4 (ideal clocks),1.44% of tiles (global placement),not run,2459,tpc_lane_floorplan.rst
7,tpc_lane,chains stitched after global placement by clock branch; SRAM clocks on the register tree; clock wires at M5; hold margin 10 ps,sign-off (gatesim; ir; drc; slack; electrical; sdc failed),+219.6 (sign-off SS),0,-2.6 (sign-off FF),0 (global route),0 router; 54 V1.S.3 in sign-off,2695,tpc_lane_signoff_1.rst
8,tpc_lane,stock tree with location-ordered chains,clock tree,+147.8,0,+9.7,-,not run,-,tpc_lane_clock_tree.rst
9,tpc_lane,stock tree with branch-ordered chains,clock tree,+166.3,0,+9.9,-,not run,-,tpc_lane_clock_tree.rst
10,tpc_lane,SRAM clocks on the register tree with location-ordered chains,clock tree,+180.9,0,+10.0,-,not run,-,tpc_lane_clock_tree.rst
11,tpc_lane,M2 rails; scan port buffers; SRAMs two tree levels above the registers,clock tree (stopped: 1321 hold buffers),+202.9,0,+6.5,-,not run,-,tpc_lane_clock_tree.rst
12,tpc_lane,SRAMs back on the leaf level; 8 ps more SRAM hold uncertainty in the flow,clock tree (1423 hold buffers),+200.6,0,+9.7,-,not run,-,tpc_lane_clock_tree.rst
13,tpc_lane,tree with -balance_levels,clock tree (tree unchanged),+200.6,0,+9.7,-,not run,-,tpc_lane_clock_tree.rst
14,tpc_lane,tree clusters of 16 sinks within 20 um,clock tree (1029 hold buffers),+196.9,0,+9.9,-,not run,-,tpc_lane_clock_tree.rst
15,tpc_lane,tree of BUFx12,clock tree (962 hold buffers),+225.4,0,+10.0,-,not run,-,tpc_lane_clock_tree.rst
16,tpc_lane,tree of BUFx12 with clusters of 16 within 20 um,clock tree (1009 hold buffers),+226.8,0,+10.0,-,not run,-,tpc_lane_clock_tree.rst
17,tpc_lane,tree of BUFx8; macro_mw for the SRAMs and scan_in budget in func in the sign-off configuration,sign-off (gatesim failed in the top's RTL),+206.8 (sign-off SS),0,+4.6 (sign-off FF),0 (global route),0,2644,tpc_lane_signoff_2.rst
18,tpc_lane,hold margin 12 ps,sign-off (gatesim failed in the top's RTL),+221.3 (sign-off SS),0,+4.6 (sign-off FF),0 (global route),0,2661,tpc_lane_signoff_2.rst
19,tpc_lane,rebuild from synthesis after tidying the clock hook (same netlist and layout as run 18); sign-off figures recorded,sign-off (gatesim failed in the top's RTL),+221.3 (sign-off SS),0,+4.6 (sign-off FF),0 (global route),0,2661,tpc_lane_signoff_2.rst
20,tpc_lane,top assertions armed by reset (lane layout of run 19); SIGNOFF PASS,sign-off (SIGNOFF PASS),+221.3 (sign-off SS),0,+4.6 (sign-off FF),0 (global route),0,2661,tpc_lane_signoff_3.rst
21,tpc_lane,lane assertions armed by reset; rebuilt from synthesis (15486 cells against 15776),sign-off (clocks failed: clock-pin slew 66.8 ps at TT on 10 pins),+210.4 (sign-off SS),0,+10.4 (sign-off FF),0 (global route),0,2632,tpc_lane_signoff_4.rst
1,creeper_tpc,first placement; lane views from the lane's floorplan; no seed,detailed placement,-478.3,-11517.2,-,-,not run,-,creeper_tpc_place_register_block.rst
2,creeper_tpc,region fence for the APB register block,global placement failed (GPL-0305),-,-,-,-,not run,-,creeper_tpc_place_register_block.rst
3,creeper_tpc,RTL update with replicated dispatch slices; no seed,detailed placement,-478.4,-16295.5,-,-,not run,-,creeper_tpc_place_register_block.rst
4,creeper_tpc,register block and core half of the crossing seeded at the north end,detailed placement,+7.9,0,-,-,not run,-,creeper_tpc_place_register_block.rst
5,creeper_tpc,APB half of the crossing seeded in the south region,detailed placement,+50.9,0,-,-,not run,-,creeper_tpc_place_register_block.rst
6,creeper_tpc,lane views from the lane's placed database; RTL update,detailed placement,-4.3,-8.5,-,-,not run,-,creeper_tpc_place.rst
7,creeper_tpc,flow constraints without case analysis,detailed placement,+49.0,0,-0.3 (ideal clocks),-,not run,3110,creeper_tpc_place.rst
12,creeper_tpc,first routed top; tree balanced with the platform clock-wire figures,final report (SPEF read with 410 clock nets unannotated),+20.2 (flow SS),0,-42.1 (flow FF),0,3,-,creeper_tpc_route.rst
t1,creeper_tpc,make top from synthesis with clock wires fitted to extraction; clock buffers renamed in the final stage,GDS; signoff slack and clocks only,-5.0 (sign-off SS),-5.0,-19.9 (sign-off shift SS),0,0,4437.6,creeper_tpc_route.rst
t2,creeper_tpc,scan ports with their shift budget in the flow constraints; long clock leaves split; setup repaired with a 25 ps margin,detailed route (stopped),-,-,-,0,not run,-,creeper_tpc_signoff_1.rst
t3,creeper_tpc,V6 cuts of the grid's M2 to M7 stacks at a 78 nm pitch,detailed route (stopped: a split leaf kept a buffer 85 um away),-,-,-,0,not run,-,creeper_tpc_signoff_1.rst
t4,creeper_tpc,split leaf buffers moved among their registers; first whole sign-off run,sign-off (failed: gatesim structure crossings routing ir; open: slack clocks),+1.4 (sign-off SS),0,-22.7 (sign-off FF),0,4 (router),4430.5,creeper_tpc_signoff_1.rst
t5,creeper_tpc,crossings and structure lists; bump points on their straps; lane run 21; hold ECO after routing,sign-off (open: clocks routing lvs ir electrical levels),+41.4 (sign-off SS),0,+4.7 (sign-off FF),0,4 (router),4325.8,creeper_tpc_signoff_1.rst
22,tpc_lane,clock tree clusters of 12 sinks within 20 um,GDS; own clock report only (slew 64.9 ps at TT on the same leaf),-,-,-,0,not run,-,tpc_lane_signoff_5.rst
23,tpc_lane,leaf split of every clock net with registers over 24 um (69 leaf buffers),sign-off (failed: parasitics of the split leaves; hold),-,-,-7.3 (sign-off SS),0,0,-,tpc_lane_signoff_5.rst
24,tpc_lane,clock nets named apart from their buffers; hold repaired to 16 ps,sign-off PASS,+214.6 (sign-off SS),0,+12.0 (sign-off FF),0,0,2685.1,tpc_lane_signoff_5.rst
t6,creeper_tpc,lane run 23; clock wires estimated with M5's figures; every long leaf split; hold repaired to 20 ps,clock tree (stopped: 1524 balance and 11957 hold buffers),-,-,-,-,not run,-,creeper_tpc_signoff_2.rst
t7,creeper_tpc,lane run 24; clock wires estimated with M5's figures; every long leaf split; grid revision (lane entry straps; two-column stacks; bump rails alternating); slew repaired 20% inside; ECO with design repair and 15 ps hold routing every net again,sign-off PASS (flat timing open),+34.6 (sign-off SS),0,+10.8 (sign-off FF),0,0,4722.5,creeper_tpc_signoff_2.rst
25,tpc_lane,none: the closing run's lane from synthesis (make signoff on a clean checkout); databases equal to run 24's,sign-off PASS (release PASS),+214.6 (sign-off SS),0,+12.0 (sign-off FF),0,0,2685.1,creeper_tpc_signoff_3.rst
t8,creeper_tpc,lane run 25; the closing run (make signoff on a clean checkout); flow equal to t7 up to routing; ECO with 64 lane scan-input buffers and slew repair on its own routes (margin 20%),sign-off PASS; every project check passes,+36.8 (sign-off SS),0,+11.5 (sign-off FF),0,0,4727.8,creeper_tpc_signoff_3.rst
26,tpc_lane,none: release 1.0's lane rebuilt on a new machine (make lane) as the start of ECO 1; sign-off figures equal run 25's,sign-off run (rebuilt check needs the hand-off; see creeper_tpc_eco1.rst),+214.6 (sign-off SS),0,+12.0 (sign-off FF),0,0,2685.1,creeper_tpc_eco1.rst
t9,creeper_tpc,lane run 26; release 1.0's top rebuilt on a new machine (make top) as ECO 1's start database; its ECO stage gave t8's figures (1540 cells; one in the repair round),final database (the ECO's start; the release top's own sign-off run not repeated),+39.8 (flow's extraction SS),0,+11.5 (flow's extraction FF),0,0,4727.8,creeper_tpc_eco1.rst
eco1-1,creeper_tpc_eco1,first ECO 1 stage on t9 (registers seeded on FIRED; new nets made before incremental global routing),sign-off FAIL: 251 new nets unrouted and 82 router markers (routing; lvs; parasitics); hold -19.4 ps on a shift hop,-,-,-19.4 (sign-off FF),-,82 router markers,-,creeper_tpc_eco1.rst
eco1-2,creeper_tpc_eco1,ECO 1 on t9 with the first trial's fixes (grt before new cells; own SI buffer per new flop; hold margin 30 ps on new nets; registers spread over 40 um; nets within 2 um stripped; route up to 20 passes),route with 8 markers after 20 passes (2 h 16 min); not signed off,+39.6 (flow's extraction SS),0,+11.7 (flow's extraction FF),-,8 router markers,-,creeper_tpc_eco1.rst
eco1-3,creeper_tpc_eco1,two free sites beside every new cell,route with 2 markers after 20 passes; stopped,-,-,-,-,2 router markers,-,creeper_tpc_eco1.rst
eco1-4,creeper_tpc_eco1,counter and word in two rows bit by bit over 64 um (scratch work folder; databases copied to the build's eco1 variant),route clean at pass 9 (69 min); final report and GDS; partial sign-off,+40.0 (flow's extraction SS),0,+11.6 (flow's extraction FF),-,0,-,creeper_tpc_eco1.rst
27,tpc_lane,make lane on a new machine (same flow and RTL as run 25),sign-off: SIGNOFF PASS (30 passed) in a whole run after make handoff-lane; the first run had 29 passed and failed rebuilt for want of a hand-off,+214.6 (sign-off SS),0,+12.0 (sign-off FF),0,0,2685.1,creeper_tpc_core_reset.rst
t10,creeper_tpc,release 1.0 RTL with the core reset mend; core_rst_n timed as a west input (0 to 450 ps); hold ECO with two whole routes; setup swap of 4 cells to SLVT,sign-off: 29 passed; clocks failed (port skew 55.9 ps at SS against 50),+16.3 (sign-off SS; core_rst_n +63.5),0,+11.3 (sign-off FF; core_rst_n +20.4),0,0,4757.5,creeper_tpc_core_reset.rst
t11,creeper_tpc,release 1.0 rebuilt to global route (sources of 9577f7f) to time core_rst_n with the present SDC,global route (scratch; no layout kept),core_rst_n -75.6 (estimated SS),-,core_rst_n -1.9 (estimated FF),0,-,-,creeper_tpc_core_reset.rst
t12,creeper_tpc,t10's routed ECO database; final stage again with the 7 branching buffers of the east register tree at RVT (no route changed),sign-off: SIGNOFF PASS (30 passed; port skew 35.4 ps at SS); release run SIGNOFF PASS (31 passed),+14.9 (sign-off SS; core_rst_n +82.4),0,+11.3 (sign-off FF; core_rst_n +21.8),0,0,4757.5,creeper_tpc_core_reset.rst
28,tpc_lane,clean make signoff of 4deca32 (lane part); no change against run 27,sign-off: SIGNOFF PASS (29 passed; lock not applicable in the clone),+214.6 (sign-off SS),0,+12.0 (sign-off FF),0,0,2685.1,creeper_tpc_clean_signoff.rst
t13,creeper_tpc,clean make signoff of 4deca32 (top part); no change against t12,sign-off: SIGNOFF PASS (30 passed); every project row passed; views byte for byte t12's,+14.9 (sign-off SS),0,+11.3 (sign-off FF),0,0,4757.5,creeper_tpc_clean_signoff.rst
