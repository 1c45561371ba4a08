run,level,stage,date,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
synth-1,galago_tile,synthesis,2026-12-21,49890,7907.5,-87.4,-5773.1,,,,leakage priced at 0.08 and SLVT 4.4%
synth-2,galago_tile,synthesis,2026-12-21,49947,7909.5,-50.6,-3499.1,,,,default leakage price and SLVT 5.9%
synth-1,galago_pea,synthesis,2026-12-21,21506,3815.7,-7.5,-14.3,,,,N_TILES 12 with the tile as a black box
synth-2,galago_pea,synthesis,2026-12-21,21177,3810.1,-96.1,-10222.8,,,,N_TILES 12 with the tile timed by its SS abstract
synth-3,galago_pea,synthesis,2026-12-21,21236,3814.7,-14.8,-213.3,,,,N_TILES 12 with the tile as a black box after RTL changes
synth-4,galago_pea,synthesis,2026-12-21,21221,3812.6,-125.3,-3789.7,,,,N_TILES 12 with the tile timed by its SS abstract after RTL changes
synth-n6,galago_pea,synthesis,2026-12-21,13900,2577.6,0.0,0.0,,,,N_TILES 6 sizing run with the tile as a black box
synth-n7,galago_pea,synthesis,2026-12-21,15062,2758.3,0.0,0.0,,,,N_TILES 7 sizing run with the tile as a black box
top_place_1,galago_pea,place,2026-12-21,43802,,-305.6,-8744.4,-19.0,4473,,netlist synth-1 and 124.2 x 113.4 tile; area not kept; overflow as edges short of tracks
top_place_2,galago_pea,place,2026-12-21,39123,5731.3,-20.8,-106.8,-19.0,7466,,outline 561.6 x 432 for the 124.2 x 118.8 tile; band straps at tile pitch
top_place_3,galago_pea,place,2026-12-21,47443,6541.6,-589.5,-59543.7,-19.0,1032,,as run 2 with no rows in the channels between columns
top_place_4,galago_pea,place,2026-12-21,39536,5806.3,-56.1,-241.1,-18.8,2558,,committed flow: band straps M5 4.32 um and M6 10.8 um
top_place_5a,galago_pea,place,2026-12-21,38883,5686.3,5.3,0.0,-18.8,2964,,RTL trial outside rtl/: drain merge grouped by column; floorplan of run 2
top_place_5b,galago_pea,place,2026-12-21,42717,6179.6,-151.1,-383.7,-19.0,0,,RTL trial outside rtl/: drain merge grouped by column; floorplan of run 3
top_place_5c,galago_pea,place,2026-12-21,38306,5662.3,-50.7,-70.9,-18.7,3,,RTL trial outside rtl/: drain merge grouped by column; floorplan of run 4
synth-n7b,galago_pea,synthesis,2026-12-21,16141,2989.1,-25.5,-637.8,,,,N_TILES 7 with the tile timed by its SS abstract of 97.2 x 145.8; column drain merge and registered grant counts
top_place_6a,galago_pea,place,2026-12-21,26088,4342.7,135.6,0.0,-18.5,0,,seven tiles in two rows of four; outline 453.6 x 345.6; tile views without a tree; area is the top's cells and taps
top_cts_1a,galago_pea,cts,2026-12-21,35568,5298.5,25.3,0.0,-130.3,,,scripted trunk with groups balanced on placement estimates
top_route_1a,galago_pea,route,2026-12-21,35724,5319.5,87.1,0.0,-152.5,0,0,as top_cts_1a; tile pins 641 to 710 ps after extraction
top_cts_1b,galago_pea,cts,2026-12-21,34814,5135.0,61.6,0.0,-120.8,,,scripted trunk with groups balanced on global routes
top_route_1b,galago_pea,route,2026-12-21,34889,5142.1,57.1,0.0,-90.7,0,0,as top_cts_1b; tile pins 636 to 674 ps after extraction; hold misses at SS
top_place_6b,galago_pea,place,2026-12-21,24922,4210.4,-149.3,-1044.3,-19.0,0,,as top_place_6a with the routed tile's views; tile chain ports on the west edge
top_place_6c,galago_pea,place,2026-12-21,24145,4130.9,92.8,0.0,-18.9,0,,as top_place_6b with the tile chain ports beside their tiles; committed floorplan
top_cts_1c,galago_pea,cts,2026-12-21,33356,4971.1,-146.7,-1379.0,5.3,,,trunk of top_cts_1b on top_place_6b
top_route_1c,galago_pea,route,2026-12-21,33356,4971.1,-135.0,-898.2,5.5,0,0,as top_cts_1c; every failing end is a tile chain port
top_cts_1d,galago_pea,cts,2026-12-21,32474,4885.5,24.5,0.0,5.1,,,trunk of top_cts_1b on top_place_6c; committed flow
top_route_1d,galago_pea,route,2026-12-21,32474,4887.0,14.5,0.0,1.8,0,0,as top_cts_1d; tile pins 322 to 341 ps and registers 482 to 518 ps after extraction
tile_place_5,galago_tile,place,2026-12-21,50605,8958.0,9.4,0.0,11.0,0,,outline 97.2 x 145.8 for seven tiles; two scan chains stitched by clock gate and location
tile_cts_1,galago_tile,cts,2026-12-21,51917,9210.0,30.8,0.0,8.4,,,SLVT tree; insertion 198.8 ps and spread 14.3 ps at SS; hold repaired at SS and FF
tile_route_1,galago_tile,route,2026-12-21,52196,9235.0,77.2,0.0,1.7,0,0,extracted by the flow at SS and FF; 4688 scripted registers on their sites
tile_signoff_1,galago_tile,signoff,2026-12-21,52196,9180.4,38.3,0.0,9.3,0,0,sign-off extraction; failed only structure (reserved inputs) and record
tile_signoff_2,galago_tile,signoff,2026-12-21,52196,9180.4,38.3,0.0,9.3,0,0,SIGNOFF PASS after the reserved inputs were listed; figures recorded
tile_signoff_3a,galago_tile,signoff,2026-12-21,52196,9180.4,38.3,0.0,9.3,0,0,clean rebuild from an empty build folder; SIGNOFF PASS
top_route_2,galago_pea,route,2026-12-21,43979,6474.7,13.1,0.0,9.3,0,0,top scan chains stitched; final tile views; GDS merged; flat timing passes at SS and FF
top_signoff_1,galago_pea,signoff,2026-12-21,43979,6161.5,33.0,0.0,9.6,0,6,SIGNOFF FAIL on unread AHB inputs; hwdata[3] without port buffer; V0.M1.AUX.3 where M1 stubs cover cell pins
tile_route_2,galago_tile,route,2026-12-21,52196,9235.0,77.2,0.0,1.7,0,0,detailed routing from M2 up; no M1 wire left
tile_signoff_3b,galago_tile,signoff,2026-12-21,52196,9180.4,39.4,0.0,8.8,0,0,SIGNOFF PASS with M2 routing and the bench of bench_2; 29 of 30 and 20 of 20 mutants caught
top_route_3,galago_pea,route,2026-12-21,46733,6969.0,9.3,0.0,5.0,0,0,gate taps beside each register tap; port buffers kept; routing from M2; 15 ps setup margin on the routes; flat timing -3.3 ps at SS
top_signoff_2,galago_pea,signoff,2026-12-21,46733,6655.9,23.2,0.0,4.0,0,0,SIGNOFF PASS with the tile's report; IR 0.77 and 0.81 percent; 146.4 mW on the sustained workload
ci_1,both,ci,2026-12-21,,,,,,,,clean clone with empty HOME; 21 steps passed in 29.9 minutes; final DEFs identical to the signed-off ones
make_signoff_1,both,signoff,2026-12-21,,,,,,,,make -k signoff in the clean clone; SIGNOFF PASS at both levels; flat timing at SS -3.3 ps
top_route_4,galago_pea,route,2026-12-21,34970,5697.2,19.4,0.0,8.1,0,0,kit hold buffers in hold repair; no padding; no hold repair on the tree's estimate; ECO at FF on the sign-off extraction; 6438 hold cells against 18128
bench_3,galago_pea,bench,2026-12-21,,,,,,,,lane ready rule and COMPUTE_RESET bounds checked; top draw 29 of 30 and 18 of 20
flat_timing_1,galago_pea,flat,2026-12-21,,,22.4,0.0,8.3,,,reference from the top's own registers and sign-off parasitics; SS setup +22.4 ps; FF hold +8.3 ps
handoff_1,both,handoff,2026-12-21,,,,,,,,manifest with checksums; integrator views differ from sign-off by more than 2 ps
make_signoff_2,both,signoff,2026-12-21,,,,,,,,make -k signoff from a clean checkout beside the lock; SIGNOFF PASS at both levels; flat timing passes at SS and FF; every own check passes
release_1,both,release,2026-12-21,400342,,19.4,0.0,8.1,0,0,signoff run --release SIGNOFF PASS at both levels on b7a46b4; CI 21 of 21 in 22 minutes; integrator view comparison misses at 2 ps
release_2,both,release,2026-12-22,399080,,26.8,0.0,12.0,0,0,tile views from the OpenROAD extraction and derated clock-to-output arcs; top laid out again; standalone hand-off SDC; integrator views within 2 ps or pessimistic
top_place_7a,galago_pea,route,2026-12-22,29205,,37.6,0.0,12.0,0,0,scan chains stitched by clock branch; shift-path hold cells 3907 to 265; block 144.598 mW from 299 clock delay buffers
top_place_7b,galago_pea,route,2026-12-22,,,39.5,0.0,3.4,0,0,BUFx2 as clock delay cell: 599 delay buffers and 144.709 mW; not taken
top_place_7c,galago_pea,route,2026-12-22,29402,,29.5,0.0,12.0,0,0,tap balance leaves a group that lacks under half a buffer: 252 delay buffers and 144.419 mW
top_place_7d,galago_pea,route,2026-12-22,28905,,51.5,0.0,8.8,0,0,as 7c with leaves of up to 32 sinks: 230 delay buffers and 144.414 mW; 212 shift-path hold cells; taken
top_place_7t,galago_tile,route,2026-12-22,52427,,,,-6.7,0,0,tile with ungated flops grouped by 20 um bins: 286 shift-path hold cells against 189; flow hold at FF; not taken
release_3,both,release,2026-12-22,394270,,51.5,0.0,8.8,0,0,top's scan chains by clock branch (shift-path hold cells 3904 to 212); fewer clock delay buffers; cell area 4884 um2; 144.414 mW
eco-1a,galago_pea,global route,2026-12-22,,,-200.5,-3351.4,4.2,0,,stall counted straight from drain_ready and 1.2 gates shared: drain_ready to stalls_high at -200.5 ps; RTL registers the stall
eco-1b,galago_pea,final,2026-12-22,29314,,-100.4,-779.7,7.4,0,0,stall registered; shared 1.2 nets took new loads (sequencer reset inverter at 35 loads); cone copy shares no 1.2 gate
eco-1c,galago_pea,final,2026-12-22,29495,,10.5,0.0,7.4,0,0,setup met; frozen placement found one 1.2 buffer moved by repair_design; 1.2 cells locked through the repair
eco-1d,galago_pea,final,2026-12-22,29488,4958.9,10.5,0.0,7.4,0,0,557 patch cells; 692 added; 102 swept; 0 moved; sign-off passes but record (52.1 ps SS setup; 9.0 ps FF hold); taken
bench_4,galago_pea,bench,2026-12-23,,,,,,,,DRAIN_STALLS window check in every run and CYCLES exact; claim probe fails the bench; draw 29 of 30 and 19 of 20; 18 hand mutants of the stall logic: 14 caught and 4 equivalent at the ports
spares-1c,galago_tile,final,2026-12-23,52781,,82.4,0.0,-1.4,0,0,15 spare clusters; sign-off stopped: tie nets named as their tie cells; nets renamed spare_cNN_lowK
spares-1d,galago_tile,final,2026-12-23,52781,9284.3,36.8,0.0,9.0,0,0,partial sign-off passes 19 checks; 525 spare cells; reach 33.8 um; taken
spares-1e,galago_pea,final,2026-12-23,30742,5194.1,24.1,0.0,11.9,0,0,top from synthesis with 8 spare clusters; partial sign-off passes 19 checks; tile 5 drain bit 234 detour; taken
spares-1x,galago_pea,final,2026-12-23,31468,,15.3,0.0,8.9,0,0,same netlist without spare cells for comparison; flow slack; 2826 hold cells; same drain detour; not taken
release_5,both,release,2026-12-23,404164,,24.1,0.0,9.0,0,0,DRAIN_STALLS in the RTL; 525 spare cells in each tile and 280 at the top; 147.35 mW; CI gate_tile hold -1.4 ps listed
gate-1,galago_tile,final,2026-12-23,52781,9284.3,36.5,0.0,9.0,0,0,final report on the sign-off's extraction read back; was -1.4 ps hold with no wires read; layout byte-equal to 2.0
eco-2a,galago_pea,eco,2026-12-23,30742,5194.1,24.1,0.0,11.9,0,0,irq register from spare_c00_sdfh3 and spare_c00_nand23; 8 nets rerouted on M2 to M4; sign-off stopped on frozen: layers listed M1 to M4
eco-2b,galago_pea,eco,2026-12-23,30742,5194.1,24.1,0.0,11.9,0,0,same layout; frozen layers V4 and M5 to M9; SIGNOFF PASS 30 checks; taken
release_6,both,release,2026-12-23,404164,,24.1,0.0,11.9,0,0,release 2.1 at 4ff4e2a: tile and ECO top SIGNOFF PASS whole and --release; 2.0 top PASS; hand-off 36 files; CI 32 of 32 in 15 min 55 s
tile-1375-a,galago_tile,final,2026-12-23,56578,,18.3,0.0,10.0,0,0,1.375 GHz trial at 727 ps; first placed -39.6 (multiplier); loop +33.5 12.8 um; 70.3% of rows; pins from the placer; not taken
tile-1375-b,galago_tile,final,2026-12-23,56578,,18.3,0.0,10.0,0,0,repair limited to the same footprint then power recovery; no cell given back; not taken
top-1375-a,galago_pea,final,2026-12-23,,,15.7,0.0,11.6,0,0,on tile-1375-a views; no row-crossing class worse than 36 ps after the tree; pins from the placer; not taken
lef-1,both,abstract,2026-12-23,,,,,,,,LEF comparison with the 1.2 GHz grade FAIL: 418 differences in the tile and 830 in the top
tile-1375-c,galago_tile,final,2026-12-23,57450,9681.8,24.1,0.0,9.6,0,0,pins from the 1.2 GHz floorplan; sign-off slack; loop +22.3 18.0 um; SLVT 18.4%; 70.9% of rows listed; taken
top-1375-c,galago_pea,final,2026-12-23,30025,5019.0,11.8,0.0,11.9,0,0,pins from the 1.2 GHz floorplan; sign-off slack; worst drain_ready to the skid counter; SLVT 8.6%; 2518 hold cells; taken
top-3.0,galago_pea,final,2026-12-23,29280,4867.3,60.4,0.0,12.0,0,0,1.2 GHz top from the sources with ECO 2; sign-off slack; worst scan_out[3]; drain bit 234 through 3 buffers in the channel; 2117 hold cells; taken
top-2.0-again,galago_pea,final,2026-12-23,30742,5194.1,9.3,0.0,11.7,0,0,2.0 top built again from 75bb80f to trace the drain detour; flow slack; DEF and GDS equal to 2.0
release_7,both,release,2026-12-23,398747,,60.4,0.0,12.0,0,0,release 3.0 at 8b8e08d: 1.2 and 1.375 GHz grades SIGNOFF PASS whole and --release at both levels; hand-offs 36 files each; CI 45 of 45 in 23 min 37 s (bd69160) and 20 min 51 s (7e5e0cf); 1.375 GHz tile 70.9% listed
top-3.1,galago_pea,final,2026-12-24,30407,5182.3,16.1,0.0,12.1,0,0,1.2 GHz top from the mended sources; sign-off slack; worst tile 6 drain bit 130 to the drain merge input; SLVT 6.1%; 2125 hold cells; scan_en in shift +1705.1 ps; taken
top-1375-3.1,galago_pea,final,2026-12-24,29681,5223.9,22.0,0.0,7.6,0,0,1.375 GHz top from the mended sources; sign-off slack; worst drain arbiter grant to the skid credits; SLVT 9.4%; 2211 hold cells; scan_en in shift +1807.3 ps; taken
release_8,both,release,2026-12-24,399874,,16.1,0.0,12.1,0,0,release 3.1: whole runs on 09e49ef and release runs on b9ced56 SIGNOFF PASS at both levels of both grades; 1.2 GHz hand-off manifest 2 failures (shift SDC of the whole run); 1.375 GHz hand-off and CI not run; 1.375 GHz tile 70.9% listed
release_8-30f097e,both,release,2026-12-25,399874,,16.1,0.0,12.1,0,0,release 3.1 at 30f097e: whole and --release SIGNOFF PASS at both levels of both grades (tops 30 passed; record 18 of 18); flat timing SS and FF PASS (+9.0 / +7.6 ps hold); hand-offs 36 files 0 failures; 1.375 GHz tile 70.9% listed
bench_5,galago_pea,bench,2026-12-25,,,,,,,,test=reset_offer: compute resets with the sources offering through edges A to A+2 and a checked layer after each; weight valid copies kept through reset fail it at the drain port (reset-probe); sign-off bench PASS at both grades; coverage and draw unchanged (29 of 30 and 18 of 20)
