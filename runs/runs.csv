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
