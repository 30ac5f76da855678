run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
001,scale_engine,synthesis TAPS=5,,,,,,18159,3024.7,trial synthesis for sizing
001,scale_engine,synthesis TAPS=7,0,0,,,,20734,3397.1,trial synthesis for sizing; chosen
001,tld,synthesis,1,0,,,,39145,6211.2,engines as black boxes; 14 macros apart
