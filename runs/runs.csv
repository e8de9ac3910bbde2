run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile_first_signoff,pce_tile,final,53.3,0,9.3,0,0,1871.8,10257,skew bound 20 ps and M4/M5 clock wires; sign-off fails sdc (no timing.port) gatesim (issue assertion at reset) record
tile_recorded_signoff,pce_tile,final,53.3,0,9.3,0,0,1871.8,10257,same layout signed off with --record; runs/signoff.csv written; sdc and gatesim still fail outside the layout
