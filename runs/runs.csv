run,level,stage,date,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
synth-1,galago_tile,synthesis,2026-12-21,49890,7907.5,-87.4,-5773.1,,,,leakage priced at 0.08 and SLVT 4.4%
synth-2,galago_tile,synthesis,2026-12-21,49947,7909.5,-50.6,-3499.1,,,,default leakage price and SLVT 5.9%
synth-1,galago_pea,synthesis,2026-12-21,21506,3815.7,-7.5,-14.3,,,,N_TILES 12 with the tile as a black box
synth-2,galago_pea,synthesis,2026-12-21,21177,3810.1,-96.1,-10222.8,,,,N_TILES 12 with the tile timed by its SS abstract
synth-3,galago_pea,synthesis,2026-12-21,21236,3814.7,-14.8,-213.3,,,,N_TILES 12 with the tile as a black box after RTL changes
synth-4,galago_pea,synthesis,2026-12-21,21221,3812.6,-125.3,-3789.7,,,,N_TILES 12 with the tile timed by its SS abstract after RTL changes
synth-n6,galago_pea,synthesis,2026-12-21,13900,2577.6,0.0,0.0,,,,N_TILES 6 sizing run with the tile as a black box
synth-n7,galago_pea,synthesis,2026-12-21,15062,2758.3,0.0,0.0,,,,N_TILES 7 sizing run with the tile as a black box
