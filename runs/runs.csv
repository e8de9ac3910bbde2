run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synthesis_first,pce_tile,synthesis,3,0,,,,1507.9,8443,LANES = 4 chosen; 6249 cells at LANES = 3
synthesis_first,pce_engine,synthesis,3,0,,,,5613.2,27443,tile as its view; drain FIFO 9216 flops
placement_first,pce_tile,placement,-0.9,-0.9,,,,,8443,scan stitched by clock net bands
placement_first,pce_engine,placement,-35.8,-88.1,-14.3,5,,7548,37447,scan_en to u_tile7 and accumulator read to e7
tile_first_signoff,pce_tile,final,53.3,0,9.3,0,0,1871.8,10257,skew bound 20 ps and M4/M5 clock wires; sign-off fails sdc (no timing.port) gatesim (issue assertion at reset) record
tile_recorded_signoff,pce_tile,final,53.3,0,9.3,0,0,1871.8,10257,same layout signed off with --record; runs/signoff.csv written; sdc and gatesim still fail outside the layout
