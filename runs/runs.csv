run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synthesis_first,pce_tile,synthesis,3,0,,,,1507.9,8443,LANES = 4 chosen; 6249 cells at LANES = 3
synthesis_first,pce_engine,synthesis,3,0,,,,5613.2,27443,tile as its view; drain FIFO 9216 flops
placement_first,pce_tile,placement,-0.9,-0.9,,,,,8443,scan stitched by clock net bands
placement_first,pce_engine,placement,-35.8,-88.1,-14.3,5,,7548,37447,scan_en to u_tile7 and accumulator read to e7
tile_first_signoff,pce_tile,final,53.3,0,9.3,0,0,1871.8,10257,skew bound 20 ps and M4/M5 clock wires; sign-off fails sdc (no timing.port) gatesim (issue assertion at reset) record
tile_recorded_signoff,pce_tile,final,53.3,0,9.3,0,0,1871.8,10257,same layout signed off with --record; runs/signoff.csv written; sdc and gatesim still fail outside the layout
engine_place_routed_views,pce_engine,place,-100.9,-2032.0,,,,7549.3,39152,routed tile views; upper slice macros flipped and M4 pins put on track; scan_en split into tile/apb/flop branches; worst is scan_en to u_tile3 (infeasible by budgets in the layout SDC)
engine_to_gds,pce_engine,final,23.4,0,8.4,15,25,9205.5,57397,func SS setup and FF hold; tree on large LVT buffers with -max_skew 30; tile pins 240 ps early at SS; 25 router violations at macro pin edges after the M5 track phase fix (1663 before)
engine_first_signoff,pce_engine,signoff,20.9,0,7.9,15,20,9164.8,56001,SIGNOFF FAIL: routing (20 pin-edge markers) drc (1) ir (7.07% VDD at the accumulator macros) in the layout; structure crossings levels record outside it; tile views from views_routed
tile_signoff_pass,pce_tile,signoff,53.3,0,9.3,0,0,1871.8,10257,SIGNOFF PASS with port budgets; armed assertions; the tile bench as extra bench
engine_power_grid_1,pce_engine,signoff,20.8,0,7.5,30,0,9041.3,54569,layout checks with bump feed points (checkerboard 50 um grids); memory grids to M7 and M5 blockages on the accumulator pin edges; routing and drc pass; ir 5.18% VDD at u_acc0 and 4.78% VSS at u_acc11 (row ends 40 um from a bump column)
engine_power_grid_2,pce_engine,signoff,19.6,0,8.3,24,0,9025.2,54291,bump columns shared by both rails; spine M8 at 5.4 um and M9 at 8.334 um per net; ir 2.50% VDD and 2.76% VSS at cells in the tile channel under u_acc7; drc V0.M1.AUX.3 in one cell
engine_power_grid_3,pce_engine,signoff,37.4,0,7.3,30,0,8996.4,53839,M5 straps carried into the tile channels; ir 1.84% VDD at u_tile6 and 1.85% VSS at cells under the macro row (limit 2.4); routing 0; drc fails on one V0.M1.AUX.3 inside remap14431 (OR2x2); layout checks only
engine_second_signoff,pce_engine,signoff,16.6,0,7.5,0,1,8982.4,54256,FAIL on drc (one V0.M1.AUX.3 marker in a cell) and record only; ir 1.83% at the bumps
drc_m2_tile,pce_tile,signoff,67.0,0,9.8,0,0,1879.4,,signals routed from M2; SIGNOFF PASS; check-m1-access 0 sides beside a V0 (201 routed from M1)
drc_m2_engine,pce_engine,drc only,,,,,0,,,signals routed from M2; 115 of 575 windows and no judged marker; check-m1-access 0 (1928 routed from M1)
clean_signoff,pce_tile,signoff,67.0,0,9.8,0,0,1879.4,10370,make signoff from a clean checkout of 3738125; SIGNOFF PASS 27 checks; record passed
clean_signoff,pce_engine,signoff,28.2,0,6.0,0,0,8561.7,48876,make signoff from a clean checkout of 3738125; SIGNOFF PASS 29 checks; own checks PASS; 2263 hold buffers; 52 min in all
release_1_0,pce_tile,release,67.0,0,9.8,0,0,1879.4,10370,signoff run --release on the clean build of 3738125; SIGNOFF PASS 27 checks
release_1_0,pce_engine,release,28.2,0,6.0,0,0,8561.7,48876,signoff run --release on the clean build of 3738125; SIGNOFF PASS 29 checks
hold_trial_1,pce_engine,trial,8.1,0,8.4,0,,,,memory clocks early (-60/-25/-40 ps); 5500 hold buffers; sign-off timing checks only
hold_trial_2,pce_engine,trial,32.6,0,2.9,0,,,,and pad only missed hold ends; 3394 hold buffers
hold_trial_3,pce_engine,trial,28.2,0,6.0,0,,,,and scan stitched by clock gate; 2263 hold buffers; taken
hold_trial_4,pce_engine,trial,30.1,0,7.4,0,,,,same with GRT hold margin 13 ps; 3013 hold buffers; not taken
hold_trial_5,pce_engine,trial,,,,,,,,hold margin 15 ps at both stages; 8104 hold buffers; flow figures only and not signed off
engine_m2_recorded,pce_engine,signoff,28.2,0,6.0,0,0,8561.7,48876,1ea78b9 with --record; 28 checks pass; drc failed only on the stale pending row pce_engine:drc which was then removed
segment_rule_1,pce_engine_eco,rtl bench,,,,,,,,index cut by words with the activation pair following; unequal 125.839 MACs a cycle; link stalls the index writer
segment_rule_2,pce_engine_eco,rtl bench,,,,,,,,activation release before the cut; hung at the start with a shared hold; 31 rule layers lose in the cycle model; dropped
segment_rule_3,pce_engine_eco,rtl bench,,,,,,,,link ready by beat kind and six-beat activation buffer; unequal 128.000; taken
drain_slots,pce_engine_eco,rtl bench,,,,,,,,drain asks for read slots when a unit behind; handover_gaps seed 1 and all 147 sweep layers pass
eco_first_signoff,pce_engine_eco,signoff,25.0,0,4.2,0,0,8868.2,50731,ECO of cc22411; 30 checks pass; record had no row and was then recorded
hold_cells_1_1,pce_engine_eco,final,,,,,,,,3063 hold buffers against 2263 in release 1.0; 805 new (558 scan links; 216 dma_data; 31 scan_en); DMA class 1365; flat hold at FF +1.37 ps; 20 worst flat hold ends 18 DMA ports 1 register-file write 1 drn_ready
physical_trial_1,pce_engine_1_2,eco,,,,,,,,trees rebuilt as the kin's on clknet_leaf_18; new gates 39 and 45 ps after the kin in the session; worst entry +50.5 ps
physical_trial_2,pce_engine_1_2,signoff,26.2,0,6.35,0,,,,tap on clknet_6_2_0 with sizing; port skew 15.3 ps at SS; slack and clocks only
physical_trial_7,pce_engine_1_2,signoff,28.8,0,4.7,0,0,8789.1,49618,own tap on clknet_6_4_0; root amid sinks; port skew 9.74 ps at SS and 13.1 ps at FF; record had no row
physical_trial_8,pce_engine_1_2,signoff,28.9,0,3.9,0,0,8788.5,49612,sized at both corners; port skew 11.9 ps; hold on dma_data[114] against a stale port budget; recorded
physical_trial_9,pce_engine_1_2,signoff,29.0,0,5.1,0,0,8790.9,49636,port budgets read again after the clock edits; port skew 11.9 ps; 31 checks in the clean make signoff; flat hold +2.39 ps
physical_trial_10,pce_engine_1_2,signoff,29.7,0,6.8,0,0,8794.2,49646,DMA delays aimed at 16 ps in the session; flat hold +5.85 ps; port skew 11.9 ps; clean build; recorded; released
grade_work_list,pce_engine_1_2,flat timing,24.33,,,,,,,release 1.2's database at 889 ps; 1714 ends under 89 ps in 23 cones; run record Work list of the 1.25 GHz grade
grade_tile,pce_tile_1250,signoff,22.7,0,9.9,0,0,1877.0,10219,release 1.1's tile RTL synthesized at 800 ps in release 1.0's outline; SIGNOFF PASS 28 checks; recorded
grade_run_1,pce_engine_1250,final,-41.1,-41.1,8.2,,,,,release 1.1's RTL at 800 ps; drn_ready into the drain's port gate
grade_run_8,pce_engine_1250,final,13.3,0,8.5,,,,,patches 0001 to 0004 and the drain port registers at the pins; pins not yet at release 1.2's rectangles
grade_run_17,pce_engine_1250,final,-22.3,-156.0,7.9,,,,,pins at release 1.2's rectangles; drn_ready select strung as buffer chains
grade_run_20,pce_engine_1250,signoff,9.9,0,6.4,0,0,9131.0,51517,32 port gates of 8 flops and every port buffered; clean build of 91f3e75; SIGNOFF PASS 29 checks; recorded; released as 1.3
gate_trial_1,pce_engine_1_4,eco,19.8,,-16.1,,,,,gate in place of each leaf; taps only past buffers that drive the gate alone; pin shifts -6.7 to +41.3 ps
gate_trial_10,pce_engine_1_4,signoff,33.7,,-0.2,0,0,,,every gate tried at its leaf's input and up to three levels higher; pin shifts -24.9 to +15.4 ps; SIGNOFF FAIL on hold at FF by 0.2 ps (and the RTL checks)
gate_trial_12,pce_engine_1_4,eco,19.8,,1.4,,,,,gate beside the pin and the leaf moved up onto nets that clock register files alone; other sinks within 1.2 ps; pin shifts -10.2 to +58.3 ps
gate_trial_15,pce_engine_1_4,signoff,33.7,0,2.8,0,0,8812.3,49773,trial 10 with delay cells on the last hold misses and a BUFx24 after two gates; SIGNOFF PASS 30 checks; recorded; released as 1.4; port skew 14.4 ps at FF
gate_trial_16,pce_engine_1_4,eco,19.9,,2.5,,,,,trial 15 with the branch drivers sized again for their other sinks; other sinks still up to 19.6 ps later; not taken
gate_trial_17,pce_engine_1_4,signoff,22.9,,5.0,,,,,gates of each shared branch net on a tap buffer of their own; partial sign-off (clocks slack electrical) PASS; port skew 10.0 ps at FF; pin slew 66.8 ps; made after the release run; not released
gate15_trial_1,pce_engine_1_5,eco,23.2,,6.2,,0,,,gate behind the leaf in the nearest free gap (up to 26.7 um from its pin); taps up chains that clock register files only; read cone setup 34.4 ps; 408 repair cells; not taken
gate15_trial_2,pce_engine_1_5,eco,21.4,,6.2,,0,,,gates within 10 um with logic pushed aside; taps up or beside by each pin's miss; a BUFx4f tap 46 um away came 40 ps late; read cone setup 28.7 to 29.9 ps; not taken
gate15_trial_3,pce_engine_1_5,signoff,28.4,,8.1,,0,,,read pins first with trades; read setup 42.8 ps; partial sign-off port skew 11.10/11.71/12.00 ps at SS/TT/FF (1.2: 11.00/11.65/11.94); coupling of new wires beside the trunk; not taken
gate15_trial_4,pce_engine_1_5,eco,21.1,,6.2,,0,,,taps chosen together; cells pushed aside on acc0's read cone cut its setup to 19.0 ps; 446 repair cells; not taken
gate15_trial_5,pce_engine_1_5,signoff,28.8,0,8.1,0,0,8835.5,49985,pushing aside only cells with slack; SIGNOFF PASS 30 checks; recorded; port skew 10.94/11.62/11.94 ps; write hold FF +10.3 and read setup SS +38.1 ps; released as 1.5
gate15_trial_6,pce_engine_1_5,eco,23.1,,6.2,,0,,,trial 5 with the tapped nets' wires kept in the session; the router routed them again with the same segments; not taken
gate16_trial_1,pce_engine_1250_1_6,signoff,25.0,,8.2,,,,,gates fixed beside their pins; pins at release 1.3's latencies; partial sign-off (clocks slack electrical) PASS; port skew 9.5/8.6/8.8 ps; read cone setup 33.8 ps; six read gates on nets above port registers; not taken
gate16_trial_2,pce_engine_1250_1_6,layout,31.1,,2.0,,,,,rclk 10 ps earlier; tree 30 ps longer; read cone setup 53.8 ps; flow hold at FF +2.0 ps; three write gates above port registers; not taken
gate16_trial_3,pce_engine_1250_1_6,signoff,20.9,,7.0,,,,,trial 1 with gates above port registers moved onto a copy of their net's driver; partial sign-off PASS; port skew 13.9/13.2/13.6 ps; read cone setup 56.9 ps; released as 1.6
gate16_trial_4,pce_engine_1250_1_6,layout,17.3,,8.5,,,,,trial 3 with BUFx4f branch buffers; read cone setup 31.0 ps under release 1.3's 33.5; not taken
clean_signoff_1_6,pce_engine_1250_1_6,signoff,20.9,0,7.0,0,0,9269.3,52563,clean make signoff of 80b5422: nine levels SIGNOFF PASS in 3 h 29 min; all DEFs byte-equal; exit 2 from release 1.4's listed check
status_eco_1_7,pce_engine_1_7,signoff,28.8,0,8.1,0,0,8836.5,49993,status hold ECO of release 1.5's final engine; 9 logic cells added and 1 removed; SIGNOFF PASS 30 checks; recorded; released as 1.7
status_eco_1_8,pce_engine_1250_1_8,signoff,20.9,0,7.0,0,0,9270.4,52572,status hold ECO of release 1.6's final engine; 9 logic cells added; first try stopped on the dont_touch test_mode net; SIGNOFF PASS 30 checks; recorded; released as 1.8
