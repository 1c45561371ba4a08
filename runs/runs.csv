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
