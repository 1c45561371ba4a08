# Galago-PEA tile, 1.375 GHz speed grade: targets from the specification
# The grade differs from the 1.2 GHz tile in the compute clock's functional
# period alone: twice the 687.5 MHz command clock of LPDDR5-5500.
kind = "block"
kit = "asap7"
cells = 54000                        # twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 1.0                    # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Compute clock, functional, 1.375 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.727
uncertainty_ns = [0.008, 0.020]

# Compute clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline of the 1.2 GHz tile, 97.2 x 145.8 um, so that either grade stands
# in the same slot
[[goal]]
figure = "die_area_um2"
max = 14172

[[goal]]
figure = "die_width_um"
min = 97.19
max = 97.21

[[goal]]
figure = "die_height_um"
min = 145.79
max = 145.81
