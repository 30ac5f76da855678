run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
001,scale_engine,synthesis TAPS=5,,,,,,18159,3024.7,trial synthesis for sizing
001,scale_engine,synthesis TAPS=7,0,0,,,,20734,3397.1,trial synthesis for sizing; chosen
001,tld,synthesis,1,0,,,,39145,6211.2,engines as black boxes; 14 macros apart
002,scale_engine,clock tree (stock tree),16.0,0,10.0,,,24132,4130.2,"1,778 hold buffers, 102 at the DoG buffer inputs, 1,319 on scan shift; skew 37.6 ps"
002,scale_engine,clock tree (skew 30 ps; SRAM taps 19 to 80 ps ahead; scratch),17.7,0,10.0,,,,,"2,215 hold buffers, none at the DoG buffers"
002,scale_engine,clock tree (skew 30 ps; SRAM taps 37 to 69 ps ahead; scratch),16.9,0,10.0,,,,,"2,671 hold buffers, 768 on the read side at the slow corner"
002,scale_engine,clock tree (skew 30 ps; taps by least hold shortfall),6.5,0,10.0,,,23955,4132.8,"1,862 hold buffers, 4 at the DoG buffer inputs; SLVT 8.6%"
003,scale_engine,global route,11.2,0,10.0,0,,24450,4181.3,"first routes 811 tracks over, cleared; +495 hold buffers"
003,scale_engine,detailed route and final (extracted),14.1,0,8.7,0,0,24450,4181.3,"2,357 hold buffers, 25 at the DoG buffer inputs; SLVT 8.4%; 143,400 um of wire on M2 to M6"
003,scale_engine,sign-off layout and decks,19.8,0,8.6,,0,24450,4181.3,"12 layout groups, drc and lvs pass; skew 34.6 ps, port skew 7.1 ps"
100,tld,placement,-371.8,-9529.3,,,,,,slow corner with ideal clocks before repair; scan_en setup left to the shift mode
100,tld,clock tree,-50.3,-760.6,-6.3,,,,,SRAM clock pins tapped from the root net; 14555 hold buffers
101,tld,clock tree,-101.3,,-187.1,,,,,pins moved toward the channel; register file region; taps on the root again; 16296 hold buffers
102,tld,clock tree,-84.7,-2426.6,8.5,,,,,SRAM pins as tree sinks and their leaves lifted; 3185 hold buffers
103,tld,clock tree,-107.7,-2356.4,10.0,,,,,tree skew bounded at 40 ps; lifted leaves spread the registers by 128 ps; 2868 hold buffers
104,tld,clock tree,-101.3,-830.8,10.0,,,,,lifted leaf moved beside its new net within 60 um; 1949 hold buffers; 12 failing ends all scan_in to engines
104,tld,global route,,,,failed,,,,3226 nets across the register strip's edge
105,tld,global route,,,,failed,,,,load and read muxes joined the region; gap between map columns 0 and 1 short of tracks
106,tld,global route,-103.3,-184.7,,0,,,,map pair gaps widened to 32.4 um
107,tld,detailed route,,,,0,163,,,channel-spine crossing short of tracks; V8 cut shorts at column 3; extraction refused
108,tld,detailed route,,,,11,3064,,,crossing blockage; SRAMs turned upside down; M9 straps across two pin edges
109,tld,final,41.1,0,7.8,0,4,,,pin edges clear of the straps; M4 spacing where column halves abut
110,tld,global route,6.1,0,,0,,,,0.48 um between column halves
110,tld,final,35.0,0,8.6,0,0,72801,10233.4,routed with GDS; flow report on extracted parasitics; 5676 hold buffers; SLVT 9.8%
110,tld,sign-off layout (engine views in a scratch configuration),45.5,0,7.8,0,0,72801,10233.4,ten layout groups pass; hold FF +7.8 ps; skew 45 ps; port skew 27 ps
004,scale_engine,whole sign-off PASS,19.8,0,8.6,0,0,24450,4181.3,"IR 0.39%; mutants 90%/80%; coverage 100%; 8 min"
111,tld,global route (rebuild),,,,failed,,,,"new netlist and engine views; design repair on the global routes added 18,326 buffers, 148% at the east map pair gap"
111,tld,final,-12.6,-49.9,7.0,0,0,79228,10088.9,"repair on the global routes for timing only; 87 ps on the write-word registers; 8,091 hold buffers"
111,tld,sign-off layout,-10.4,,7.2,0,0,79228,10088.9,"slack fails (lamp_tready to u_lamps.used, 1 end); port skew 49.4 ps at SS"
112,tld,final,20.2,0,8.1,0,0,83434,10475.0,"setup repair margin 40 ps; 11,438 hold buffers; SLVT not counted"
112,tld,sign-off layout,25.7,0,8.3,0,0,83434,10475.0,"11 of 12 groups pass; port skew 49.4 ps at SS fails; score-update stage +91.0 ps at SS"
112,tld,sign-off decks and IR,,,,,9099,83434,10475.0,"LVS passes; DRC M7.W.2 8109, V6.S 970, M5.W.3 20 on 361 of 1804 windows; IR VDD 6.06% VSS 4.84% (scratch limits, 283.8 mW)"
113,tld,whole sign-off FAIL,25.7,0,8.3,0,9099,,10475,"clocks port skew 49.4 ps; drc M7.W.2/V6.S/M5.W.3; power and ir cannot run (locked macro power); config faults mended"
114,flat,flat timing,19.8,0,8.3,,,,,"func and shift at SS and FF pass; engines linked as netlists"
115,tld,sign-off decks and layout,87.1,0,8.3,0,18058,64555,,"M7 0.544 and M8 2.0 straps every 10.8 um; M7.W.2 and V6.S gone; M5.W.3 18,058 on 0.48 um pads; port skew 30.0 ps; scratch IR 1.74%"
116,tld,global route,,,,1299,,,,"stack cuts at 0.12 um; 1,299 edges over the adjusted capacity (all with free tracks)"
117,tld,sign-off decks and layout,69.1,0,8.6,746,0,66680,,"M7 0.288 um; DRC clean; port skew 19.2 ps; own IR 2.67% at 0.1 activity (fails 2%); scratch IR 1.69%"
118,tld,sign-off decks and layout,82.8,0,8.8,1664,0,65949,9681.6,"M7 every 2.7 um, M8 1.6 every 5.4 um; DRC clean; port skew 25.0 ps; own IR 1.47%; scratch IR 0.98%; overflow over adjusted capacity, all with free tracks"
119,tld,whole sign-off,82.8,0,8.8,,0,65949,9681.6,"27 checks pass incl. drc, lvs, clocks, levels; power and ir open (tool: locked SRAM power refused at the top); record failed on its stale pending row only"
120,flat,flat timing and own checks,19.8,0,8.6,,,,,"flat func and shift pass at SS and FF; scan shift, reset X-check, formal, SLVT 8.2%, own IR top 1.47% and engine 0.75% pass"
121,both,rebuild from a clean clone,,,,,,,,"synthesis to GDS of both levels in 4 min 29 s at 8 threads; DEFs, netlists and engine views byte-identical to the build of runs 118-120"
122,tld,grid review and M8/M9-only trial,,,,,,,,"review: M7 straps break power on M8 and M9 (medium), spine tracks about 97% used by long routes (medium); M8/M9-only grid stops the grid builder (PDN-0179); floorplan measure now fails on M7 straps"
123,both,surviving mutants,,,,,,,,"class_limits and frame_cut catch 6 of 14 survivors; 8 shown not port-visible; engine 100%/90%, top 86.7%/90%"
124,both,whole sign-off,19.8,0,8.6,,0,,,"engine SIGNOFF PASS (28 checks, mutants 100%/90%); top SIGNOFF OPEN (27 pass; power and ir open on tool rows), setup +82.8 ps, hold +8.8 ps"
125,both,surviving mutants: proofs,,,,,,,,"top 91 and top 20 proved equal at the engines' inputs by k-induction; six survivors left open"
126,tld,M8/M9 grid g1,81.7,0,,850,3453,,,"flow figures; drc M7.W.2 429, V6.S 2,358, M5.W.3 66; IR VDD 1.30% VSS 1.70%"
126,tld,M8/M9 grid g2,79.4,0,,755,0,,,"wide vias off, off-centre stacks removed, bands unbroken over macros, SRAM stacks one rail in four; drc clean"
126,tld,M8/M9 grid g3,65.4,0,,143,0,,,"g2 with scan reorder and adjustments 0.25 (M2-M3) / 0.10 (M4-M7); router 0 markers"
127,both,hold buffers by class,,,,,,,,"engine 2,357 to 670, scan 1,768 to 79; top 4,041 to 5,976, scan 3,107 to 241, SRAM read 3,073 new; engine SRAM tap step on the top gives 2,704 (not signed off)"
126,tld,M8/M9 grid g5 (final),76.0,0,,52,0,,,"SRAM clock taps as in the engine, chain ends kept; router 0 markers"
128,scale_engine,whole sign-off,21.7,0,9.1,,0,,,"SIGNOFF PASS, 28 checks; IR 0.39%/0.48%; port skew 7.2 ps; 668 hold cells"
128,tld,whole sign-off g3,47.3,0,7.8,143,0,,,"SIGNOFF FAIL on port skew 47.3 ps (one scan-end register); IR 1.77%/1.64%"
128,tld,whole sign-off (final),83.4,0,9.2,52,0,,,"SIGNOFF PASS, 29 checks; IR 1.77%/1.72%; port skew 30.7 ps; 1,244 hold cells"
132,tld,crossing keep-out to the engine pins,64.8,,10.2,107,,,,"global route only; spine mouth cleared, map gaps 62 edges; not kept"
131,scale_engine,eco2 patch and whole sign-off,21.7,0,9.1,,0,,,"SIGNOFF PASS, 29 checks; 84 cells added, 64 swept; local maximum stage +90.2 ps"
131,tld,eco1 patch and whole sign-off,83.4,0,9.2,,0,,,"SIGNOFF PASS, 30 checks; 76 cells added; score update +141.7 ps, through the new mux +166.3 ps"
131,tld,eco2 top timing checks only,83.4,0,9.2,,,,,"base top with the eco2 engine views; slack, clocks, electrical, levels, parasitics, corners pass"
133,all,make signoff from a clean clone,,0,,52,0,,,"25 steps pass; five whole sign-offs SIGNOFF PASS (base engine and top, eco2 engine, eco1 top, eco2 top); 258 min"
134,all,signoff --release on five configurations,,0,,,0,,,"all SIGNOFF PASS with lock and record; release 1.0 = commit 4addf1f"
135,tld,register file's next-state logic held with it,74.5,,,39,,,,"global route only; first route 35 tracks, whole route again 24"
135,tld,both spine mouths kept clear as well,67.9,,10.0,13,,,,"global route only; first route 0 tracks, whole route again 0"
135,tld,whole global route after repair in the flow,47.0,0,9.8,0,0,,,"after the port clock change; detailed route 0 markers, flow setup +89.4 ps and hold +8.6 ps after routing"
136,tld,eco1 with the old decode on the new base,-76.6,,,,,,,"score update stage at the flow's parasitics; 128 paths below 60 ps"
136,tld,eco1 with the new decode,68.0,0,,0,0,,,"88 cells; score update stage at the flow's parasitics, 0 paths below 60 ps"
137,all,make signoff from a clean clone of b412671,21.7,0,7.0,0,0,,,"21 steps pass, 4 fail (flat timing FF hold -0.80/-0.85/-0.16 ps on one port path in the three revisions; eco1 scan chain 5 cut); five whole sign-offs SIGNOFF PASS; top setup +105.6 ps, hold +7.0 ps; 155 min"
138,tld,eco1 made again with the scan chains whole,105.9,0,7.0,,0,,,"SIGNOFF PASS, 30 checks; 88 cells, 27 buffers kept for scan inputs; score update +106.1 ps; flat FF hold +0.13 ps"
139,tld,engine clock pins delayed after the tree,88.9,0,9.1,0,0,63049,9570.5,"SIGNOFF PASS, 30 checks (no record); engines 12.3 to 14.6 ps ahead of the top at SS (was 28.0 to 29.8); flat func FF hold +5.60 ps (was -0.80); hold cells 2,805 (was 2,309); score update +105.0 ps"
140,tld,repair on global routes with estimates from the extraction rules,70.8,0,8.2,0,0,,,"sign-off slack, electrical and clocks only (pass); hold buffers of that repair 1,920 to 438; top hold cells 2,805 to 1,342; setup -18 ps; estimates behind the clock tree as well: dropped, engine clock buffer read 48 to 50 ps"
141,both,mutant proofs,,,,,,,,"engine 99, engine 104 and top 11 proved equal (make formal, 234 s); top 7, 24 and 94 open"
142,all,make signoff from a clean clone of ff65fa7,21.7,0,8.2,0,0,,,"25 steps pass; five whole sign-offs SIGNOFF PASS; top setup +70.8 ps, hold +8.2 ps (FF); flat func FF hold +1.15/+0.80/+1.57 ps in base/eco1/eco2; hold cells engine 668, top 1,342; score update +102.0 ps, local maximum +154.9 ps; 143 min"
143,both,release 2.0 and a partial top 24 proof,70.8,0,8.2,0,0,,,"signoff --release on the five configurations of run 142 (commit ff65fa7): all SIGNOFF PASS with lock and record; top 24 proved only for a threshold searched on the current target (make formal, 4 min 21 s); top 7, 24 and 94 open"
144,all,make signoff from a clean clone of 0b2577e and release 2.1,21.7,0,8.2,0,0,,,"26 steps pass; layouts byte-identical to run 142 (engine c3a2e4e9, top 3a5a8edb, eco1 top 8f131f2a, eco2 engine 0ad40771); plain hand-off SDC within 0.1 ps of sign-off at SS and 0.3 to 1.5 ps at FF (24 sessions); ScanDEF of every level; flat shift FF hold +1.15/+0.80/+1.57 ps with gated registers timed; signoff --release PASS on all five; 179 min"
145,both,1.2 GHz grade with the 1.1 GHz scripts (scratch build),17.1,0,5.6,0,,,,"clk_core 833 ps only; engine whole sign-off passes all but record (no row yet); top layout and timing groups pass, setup +34.9 ps, hold +8.6 ps (FF); power engine 42.26 mW, top 309.37 mW; IR top 1.94%/1.77% (limit 2%), engine 0.41%/0.44%; SLVT 8.3% of the block; no closure change needed"
146,all,make signoff with the grade from a clean clone of e782403 (cut off),17.1,0,5.6,0,0,,,"27 of 36 steps passed before the machine stopped during eco2-top-signoff; 1.1 GHz layouts byte-identical to release 2.1; grade engine SIGNOFF PASS (+17.1/+5.6 ps), grade top SIGNOFF PASS (+34.9/+8.6 ps, IR 1.94%/1.77%, 78,241 cells, 17,291 hold cells); grade flat func SS setup +7.06 ps, FF hold +6.09 ps; engine releases PASS, top releases not finished"
147,top,SRAM clock taps of the grade (scratch build of 44a5fb7),34.4,0,,,,62538,,"tap walk passes inverters and keeps in-phase nets; grade top SRAM lead 2.8 to 56.8 ps (was 107 to 161), hold cells 1,005 (was 17,291), placed cells 62,538 (was 78,241); 1.1 GHz layouts and grade engine unchanged; flow figures only"
148,all,make signoff with the grade from a clean clone of 37b255f and release 3.0,17.1,0,5.6,0,0,,,"36 steps pass in 185 min; 1.1 GHz layouts byte-identical to release 2.1 and their figures unchanged; grade engine SIGNOFF PASS (+17.1/+5.6 ps, 23,411 cells, 999 hold cells), grade top SIGNOFF PASS (+41.2/+9.6 ps, IR 1.94%/1.77%, 62,538 cells, 1,005 hold cells, layout a13cb5f0); grade flat func SS setup +17.09 ps, FF hold +6.09 ps; power 42.26 / 309.38 mW; SLVT 8.6% of the block; signoff --release PASS on all seven configurations (release 3.0, commit 3935d72)"
149,all,first-beat gate and commit handshake; make signoff from a clean clone of 66a2316 (stopped),119.5,0,9.1,0,0,60621,,"top RTL mended (75c61bb): errors, resets and reset_window commit fail before and pass after in both simulators at 0.909 and 0.833 ns; 24 of 25 steps run passed, grade top failed port skew 46.88 ps against 41.65 ps (chain 12 end), stopped after the eco1 top; engines byte-identical to release 3.0; base top setup +119.5 ps, hold +9.1 ps (FF), 469 hold cells, 281.95 mW, IR 1.77%/1.61%; flat FF hold +9.09 ps; top mutant 108 survives"
150,all,make signoff from a clean clone of 3e68f81 (grade late port registers),54.6,0,8.9,0,0,61139,,"36 steps pass in 201 min; every level SIGNOFF PASS; engines and base/eco1 tops byte-identical to run 149; grade top: 5 late leaves fed one level higher, port skew 28.7 ps (limit 41.65), setup +54.6 ps, hold +8.9 ps (FF), IR 1.95%/1.76%, 892 hold cells; flat FF hold +9.09 (base, eco1), +9.06 (eco2), +6.09 ps (grade); release runs of scale_engine, scale_engine_eco2 and tld passed, the other four not run"
151,tld,register map testbench at the ports; CI on a clean clone of a6c02e5,,,,,,,,"no RTL change; make register-map passes (8.4 us simulated, 9 s); fails with exit 1 on an RTL copy without the gain_phase1 reset (WB_GAIN_A reads X after power-up and the old value after hresetn alone) and on one with window word 8 one bit narrower; CI 13 passed in 28.8 min (formal 557 s, tld bench 548 s)"
