run,block,variant,rtl,settings,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,record
slice-r01,qre_slice,main,RECALL_DEPTH 16 (16:57),ABC_AREA 0,detailed placement,+41.4,0,+8.7,not routed,not routed,8438,50.2,40443,slice_r01_first_placement.rst
slice-r02,qre_slice,main,RECALL_DEPTH 16 (17:20),ABC_AREA 0,detailed placement,-99.7,-398.4,+6.9,not routed,not routed,8437,49.6,40612,slice_r02_rtl_path.rst
slice-r03,qre_slice,abcarea,RECALL_DEPTH 8 (17:43),ABC_AREA 1,detailed placement,+96.1,0,+5.0,not routed,not routed,7987,49.6,38573,slice_r03_abc_script.rst
slice-r04,qre_slice,main,RECALL_DEPTH 8 (17:43),ABC_AREA 0,detailed placement,+93.0,0,-2.4,not routed,not routed,7616,49.6,33895,slice_r03_abc_script.rst
slice-r05,qre_slice,main,RECALL_DEPTH 8 (18:20),ABC_AREA 0,detailed placement,+94.5,0,-1.9,not routed,not routed,7759,49.1,34927,final_placement.rst
slice-r06,qre_slice,main,RECALL_DEPTH 8 (19:42),ABC_AREA 0,detailed placement,+92.0,0,-0.4,not routed,not routed,7443,49.2,32743,final_placement.rst
top-r01,qre_top,main,views of slice-r02,ABC_AREA 0,detailed placement (stopped in repair),-217.3,-362419,not read,not routed,not routed,,,,top_r01_flow_sdc.rst
top-r02,qre_top,main,views of slice-r02,ABC_AREA 0,detailed placement,+99.8,0,-2.6,not routed,not routed,79872,54.1,42058,top_r03_first_placement.rst
top-r03,qre_top,main,views of slice-r05 (top RTL 19:13),ABC_AREA 0,detailed placement,+73.2,0,+4.5,not routed,not routed,73358,53.6,28397,top_r03_first_placement.rst
top-r04,qre_top,main,views of slice-r06 (top RTL 19:42),ABC_AREA 0,detailed placement,+65.6,0,+1.9,not routed,not routed,70502,53.5,28361,final_placement.rst
slice-b01,qre_slice,signoff,RECALL_DEPTH 8 (18:59),"CTS margin 60, hold margin 5, GRT without repair, 2 DRT iterations",GDS (no ECO),-292.2,-5361,-132.5,0,2827,7906,52,not read,slice_b01_backend.rst
top-b01,qre_top,signoff,19:49 synthesis,"CTS margin 60, hold margin 20, GRT without repair",global route,-7.8,-7.8,-127.3,0,not routed,not read,not read,not read,top_b01_clock_tree.rst
slice-b02,qre_slice,signoff,c05d13a (frozen),"leaf splits, scan port buffers, own global-route stage (hold margin 40 on placement parasitics), detailed route to 0 markers, no ECO",GDS and full sign-off,-127.0,-457.2,-169.8,14 one-track gcells at global route,0 router markers; sign-off drc and lvs pass,8997 (cells 6189 with taps and macros 2809),59.5,50992,backend_b02.rst
top-b02,qre_top,signoff,c05d13a (frozen),"one tree with -no_insertion_delay, slice pins fed early, leaf splits, own global-route stage (hold margin 40), detailed route to 0 markers, no ECO",GDS and full sign-off,-35.8,-509.6,-105.6,0,0 router markers; sign-off lvs not traced (slice abstract differs),not read,55.7,64327,backend_b02.rst
slice-b03,qre_slice,signoff,c05d13a (frozen),"b02 settings, constant nets split at placement, abstract over the whole outline with M6 open, no ECO",GDS and full sign-off,-107.1,-1399,-62.7,50 gcells at global route,2 router markers (M4 short at way 3); sign-off drc passes and lvs finds the short,8926 (cells 6117 and macros 2809),59.6,51010,backend_b03.rst
top-b03,qre_top,signoff,c05d13a (frozen),"slices off the tree then fed, root delay, early gates delayed, slice abstract with M6 open, M8 and M9 straps doubled, test_mode buffer (undriven loads), no ECO",GDS and full sign-off,+46.6,0,-98.2,0,0 router markers; sign-off routing passes and lvs not traced,not read,55.45,59853,backend_b03.rst
slice-b04,qre_slice,signoff,c05d13a (frozen),"b03 settings, hold buffer cap 40% set per level, GDS view with its own via names, run by make signoff, no ECO",GDS and full sign-off,-107.1,-1399,-62.7,50 gcells at global route,2 router markers (M4 short at way 3); sign-off drc passes and lvs finds the short,8926 (cells 6117 and macros 2809),59.59,51010,backend_b04.rst
top-b04,qre_top,signoff,c05d13a (frozen),"b03 settings with test_mode driven, hold buffer cap 60% (no change against 40%), slice GDS view with its own via names, run by make signoff, no ECO",GDS and full sign-off,-13.7,-22.9,-110.9,0,0 router markers; sign-off drc and lvs pass,not read,55.46,60047,backend_b04.rst
slice-b05,qre_slice,signoff,c05d13a (frozen),"RC table fitted to b04, way pairs around 16 um channels with rows cut, clock gates copied to their sinks and the tree on core_clk alone, SRAM clock buffers 40 ps ahead, hold repair on global-route parasitics (margin 10), no ECO",GDS and full sign-off,-14.5,-75.1,-31.4,0,0 router markers; sign-off drc and lvs pass,7819 (cells 5010 and macros 2809),51.99,36978,backend_b05.rst
top-b05,qre_top,signoff,"c05d13a (frozen), top synthesis reading unpacked arrays as flops","RC table fitted to b04, b05 slice views, b04 clock method (slices fed after the tree, root delay, early gates delayed), scan_en and test_mode as buffer trees, hold repair at global route on placement parasitics (margin 40), no ECO",GDS and full sign-off,-16.0,-60.4,-75.8,0,0 router markers; sign-off drc and lvs pass,72835 (cells 7206 and macros 65629),55.47,59711,backend_b05.rst
slice-b06,qre_slice,signoff,c05d13a (frozen),"b05 settings with scan chains restitched leaf by leaf, a second slew/setup/hold repair after the hold repair at global route (slew margin 25%), clock slew target 60 ps, ECO on the extraction with a full route and a threshold-voltage swap stage",GDS and full sign-off,+11.8,0,-4.6,0,0 router markers; sign-off drc and lvs pass,7675 (cells 4866 and macros 2809),51.04,34774,backend_b06.rst
top-b06,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"b06 slice views, b04 clock method, hold margin 20 ps at global route on placement parasitics, a second slew/setup/hold repair after it (slew margin 25%), clock slew target 60 ps, no ECO",GDS and full sign-off,+32.9,0,-35.9,0,0 router markers; sign-off drc and lvs pass,71880 (cells 6251 and macros 65629),54.75,45304,backend_b06.rst
slice-b07,qre_slice,signoff,c05d13a (frozen),"b06 stages to detailed route; ECO on the level's own constraints over an extraction of its own session, round 1 with clock leaves, tie-cell splits and a full route, round 2 on data nets with an incremental route (rip-up 1 um and the last route's markers); swap stage found nothing",GDS and full sign-off,+17.4,0,+8.4,0,0 router markers; sign-off drc and lvs pass,7681 (cells 4872 and macros 2809),51.08,34855,backend_b07.rst
top-b07,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"b06 stages to detailed route (b06 slice views); ECO on the level's own constraints, one round with a full route, on the b06 slice views; final stage, sign-off and own checks on the b07 slice views; swap stage stopped in OpenSTA, not applied",GDS and full sign-off,+28.5,0,-4.0,0,0 router markers; sign-off drc and lvs pass,71984 (cells 6355 and macros 65629),54.83,46651,backend_b07.rst
slice-b08,qre_slice,signoff,c05d13a (frozen),"release 1.0: make signoff in a fresh clone of a51584c with an empty build folder, 12 threads; b07 flow with the ECO in two rounds (full route, then incremental with 1 um rip-up) and the swap stage",GDS and full sign-off,+13.9,0,+1.1,0,0 router markers; sign-off drc and lvs pass,7704 (cells 4895 and macros 2809),51.23,35134,release_1_0.rst
top-b08,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"release 1.0: make signoff in a fresh clone of a51584c with an empty build folder, 12 threads; every stage from synthesis on the b08 slice views, ECO on by default (one round, full route) and the swap stage",GDS and full sign-off,+20.3,0,-16.8,0,0 router markers; sign-off drc and lvs pass,71907 (cells 6278 and macros 65629),54.77,45598,release_1_0.rst
slice-b09s,qre_slice,signoff,c05d13a (frozen),"pass b09, stage by stage in a copy of the b08 build folder, flow of c3cd523, 6 threads: the ECO's two rounds again with a late leaf re-fed from a copy of its driver (QRE_ECO_LATE_LEAF_PS 40), swap, final, views",GDS and full sign-off,+23.0,0,-2.0,0,0 router markers; sign-off drc and lvs pass,7707 (cells 4898 and macros 2809),51.25,35169,backend_b09.rst
top-b09a,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"pass b09, stage by stage in a copy of the b08 build folder on the b08 slice views, flow of 8ec379d, 10 threads: the ECO's one round with the clock wires kept (QRE_ECO_FIRST_ROUTE data), registers moved off upper tree nets, removal timed from the reset pins; swap, final",GDS and full sign-off,+43.1,0,-24.1,0,0 router markers; sign-off drc and lvs pass,71908 (cells 6279 and macros 65629),54.77,45605,backend_b09.rst
top-b09c,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"pass b09, stage by stage in a copy of b09a's build folder on the b08 slice views, flow of 8ec379d with TOP_ECO_ROUNDS=2, 8 threads: the ECO's first round as in b09a, then a second round (hold repair, incremental route); swap, final; sign-off by signoff run after a stopped restart of the ECO stage",GDS and full sign-off,+22.0,0,+8.1,0,0 router markers; sign-off drc and lvs pass,71916 (cells 6287 and macros 65629),54.78,45715,backend_b09.rst
slice-b10s,qre_slice,signoff,c05d13a (frozen),"pass b10, stage by stage in a copy of the b09s build folder, flow of c3cd523, 6 threads: a third ECO round by hand on b09s's second round (extraction and flow/eco.tcl with QRE_ECO_ROUND=3), then swap, final, views; signoff run -j 4","GDS and full sign-off, SIGNOFF PASS",+27.3,0,+9.4,0,0 router markers; sign-off drc and lvs pass,7707 (cells 4898 and macros 2809),51.25,35176,backend_b10.rst
top-b10t,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"pass b10, stage by stage in a copy of the b09c build folder on the b08 placement, flow of 50bd7b0: the tree stage with the chains restitched leaf by leaf, hold margin 5 ps, port-register clock buffers within 40 um; global route with hold margin 10 ps; detailed route (8 threads, on the b09s slice views); the ECO's two rounds with clock nets kept around changed cells, swap, final (12 threads, on the b10s slice views); signoff run -j 8","GDS and full sign-off, SIGNOFF FAIL (record, cell area) with clocks open (port skew)",+11.6,0,+7.4,0,0 router markers; sign-off drc and lvs pass,71263 (cells 5634 and macros 65629),54.28,36544,backend_b10.rst
top-b11t,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"pass b11, in a copy of the b10t build folder, flow of c0f0e26: a third ECO round by hand on top-b10t's two (extraction and flow/eco.tcl with QRE_ECO_ROUND=3, 8 threads) that feeds the late ungated port registers from nearby ungated clock nets through buffer chains (flow/eco_port_clocks.tcl), then swap and final (8 threads) on the b10s slice views; signoff run -j 8 after signoff run --only clocks; scan shift 9 of 9","GDS and full sign-off, SIGNOFF PASS",+17.2,0,+0.75,0,0 router markers; sign-off drc and lvs pass,71281 (cells 5652 and macros 65629),54.29,36781,backend_b11.rst
slice-c11,qre_slice,signoff,c05d13a (frozen),"pass b11: make signoff-slice in a fresh clone of ec253a3 with an empty build folder and empty HOME, 6 threads, through the ECO's second round; its third round stopped at 07:57 (one M2 spacing marker through 45 detailed-route iterations); the second round's database then taken as the ECO's result, as the rule of ee160b6 leaves it, and swap, final, views (12 threads) and signoff run -j 12 run after it; scan shift 8 of 8","GDS and full sign-off, SIGNOFF PASS",+25.0,0,+2.5,0,0 router markers (second round); sign-off drc and lvs pass,7707 (cells 4898 and macros 2809),51.25,35169,backend_b11.rst
slice-b12,qre_slice,signoff,c05d13a (frozen),pass b12: make signoff in a fresh clone of 0a81a1e with an empty build folder and empty HOME (BACKEND_CORES=8 TOP_CORES=7 SLICE_SIGNOFF_JOBS=4); ECO round 1 met setup and hold with 51 pins over the slew limit and the rule of ee160b6 skipped rounds 2 and 3; signoff run -j 4,"GDS and full sign-off, SIGNOFF FAIL (electrical: slew on 51 pins of u_response)",+2.5,0,+3.5,0,0 router markers; sign-off drc and lvs pass,7743 (cells 4934 and macros 2809),51.22,35118,backend_b12.rst
top-b12,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"pass b12: the same make signoff (TOP_CORES=7), on b12's slice views (pre-ECO views for the tree and routes); stopped by hand at 13:11 in the detailed route of its first ECO round","ECO round 1 (detailed route, 2nd iteration); no sign-off",+44.8 (ECO extraction before round 1),0,"-33.3 (ECO extraction before round 1; +10.0 after its repair, before its route)",0,detailed route 0 markers before the ECO,not measured,not measured,not measured,backend_b12.rst
slice-b12s,qre_slice,signoff,c05d13a (frozen),"pass b12: make signoff-slice BACKEND_CORES=8 SLICE_SIGNOFF_JOBS=4 in a fresh clone of 7607575 (the ECO rule mended) on a copy of slice-b12's build folder: synthesis to detailed route kept by their stamps, the ECO stage and all after it run (round 2 repaired, round 3 skipped); signoff run -j 4; scan shift run","GDS and full sign-off, SIGNOFF PASS",+25.0,0,+2.5,0,0 router markers; sign-off drc and lvs pass,7707 (cells 4898 and macros 2809),51.25,35169,backend_b12.rst
slice-c12,qre_slice,signoff,c05d13a (frozen),"pass b12, run c12: make signoff BACKEND_CORES=8 TOP_CORES=7 SLICE_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=8 in a fresh clone of 7607575 with an empty build folder and empty HOME, started 13:11; the slice from synthesis to its sign-off within that run, no stage run by hand (ECO round 2 repaired 51 slew pins, round 3 skipped); the top still in its ECO when this row was written; own checks of the slice not yet run in c12","GDS and full sign-off, SIGNOFF PASS",+25.0,0,+2.5,0,0 router markers; sign-off drc and lvs pass,cell area 4897.6 (sign-off figure),not measured in c12,not measured in c12,backend_b12.rst
slice-c13,qre_slice,signoff,c05d13a (frozen),"run c13: make signoff BACKEND_CORES=8 TOP_CORES=7 TOP_ECO_CORES=11 SLICE_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10 in a fresh clone of 986c05e with an empty build folder and empty HOME, started 16:45, not interrupted; the slice from synthesis to sign-off (ECO round 2 repaired 51 slew pins, round 3 skipped); signoff run -j 4 ended 19:09","GDS and full sign-off, SIGNOFF PASS",+25.0,0,+2.5,0,0 router markers; sign-off drc and lvs pass,cell area 4897.6 (sign-off figure),51.25,35169,backend_c13.rst
top-c13,qre_top,signoff,c05d13a with the slices' chains led in the top's RTL (digest c019c4a9),"run c13, the same make signoff: tree and routes on the slice's pre-ECO views, two ECO rounds (the port-clock step in the second) and the swap stage at 11 threads on the slice-c13 views; signoff run -j 10 ended 21:28","GDS and full sign-off, SIGNOFF FAIL (clocks: clock-pin slew 60.893 ps at TT on 5 pins; electrical: 1 pin at 0.3864 ns at SS)",+37.0,0,+2.8,0,0 router markers; sign-off drc and lvs pass,cell area 5642.9 (sign-off figure),54.29,36655,backend_c13.rst
slice-c14,qre_slice,signoff,"slice RTL of c05d13a, unchanged (top RTL digest 97133b89)","run c14: the slice's stages from 05:55 in a fresh clone of 23be50c with an empty build folder and empty HOME (make slice-views-routed, 8 threads; eco.tcl of 4a67f4c, pulled before the ECO began), kept by their stamps in make signoff of 67c2d2f; ECO round 1 148 cells, round 2 66 cells, round 3 skipped; signoff run -j 4 into build/signoff/qre_slice_early beside the top's route, ended 09:05","GDS and full sign-off, SIGNOFF PASS",+21.0,0,+8.6,0,0 router markers; sign-off drc and lvs pass,cell area 4868.9 (sign-off figure),51.06,34790,backend_c14.rst
top-c14,qre_top,signoff,top RTL of 67c2d2f (digest 97133b89),"run c14: make top-place and make top-route (7 threads) in a fresh clone of 67c2d2f with an empty build folder and empty HOME, then make signoff BACKEND_CORES=8 TOP_CORES=7 TOP_ECO_CORES=13 SLICE_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10 from 09:27 keeping those stages; ECO round 1 835 cells, round 2 189 cells (port clocks), round 3 changed nothing; signoff run -j 10 ended 12:22","GDS and full sign-off, SIGNOFF FAIL (clocks: port skew 60.955 ps at SS on 3 of 2250 port registers, worst u_dev_ingress/answered; record: synthesis cells, cell area, timed endpoints and wire length over runs/signoff.csv)",+24.8,0,+5.7,0,0 router markers; sign-off drc and lvs pass,cell area 6278.2 (sign-off figure),54.77,40916,backend_c14.rst
slice-c15,qre_slice,signoff,"slice RTL of c05d13a, unchanged (top RTL digest dd12fc8c)","run c15: make signoff NUM_CORES=12 BACKEND_CORES=8 TOP_CORES=12 TOP_ECO_CORES=14 SLICE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record in a fresh clone of 0e09df1 on a copy of c14's build folder, empty HOME; synthesis to detailed route kept by their stamps, the ECO and later stages run again (flow/eco.tcl changed): the same changes as c14 in each round; signoff run -j 3 with --record","GDS and full sign-off, SIGNOFF PASS (record N/A: figures written)",+21.0,0,+8.6,0,0 router markers; sign-off drc and lvs pass,cell area 4868.9 (sign-off figure),51.06,34790,backend_c15.rst
top-c15,qre_top,signoff,top RTL of a062dbd (digest dd12fc8c),"run c15: make signoff NUM_CORES=12 BACKEND_CORES=8 TOP_CORES=12 TOP_ECO_CORES=14 SIGNOFF_FLAGS=--record in a fresh clone of 0e09df1 (moved to 5caf2b3 during the top's route, stamps unchanged) on a copy of c14's build folder, empty HOME; the top from synthesis; ECO round 1 1390 cells, round 2 476 cells (port clocks, 8 groups), round 3 128 cells (port register +54.0 ps fed again); final 20:42; the sign-off cut off by the session end and run again from 21:27 in the same clone (SLICE_SIGNOFF_JOBS=8 TOP_SIGNOFF_JOBS=12), stages kept by stamps; signoff run -j 12 --record ended 22:12","GDS and full sign-off, SIGNOFF PASS (29 checks; record N/A: figures written)",+50.3,0,+3.6,0,0 router markers; sign-off drc and lvs pass,cell area 6582.9 (sign-off figure),55.00,43877,backend_c15.rst
