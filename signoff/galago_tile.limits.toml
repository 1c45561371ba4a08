# Galago-PEA tile: targets from the specification
kind = "block"
kit = "asap7"
cells = 54000                        # twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 1.0                    # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Compute clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.020]

# Compute clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline fixed at RTL freeze: 97.2 x 145.8 um, 68% utilization of the rows
[[goal]]
figure = "die_area_um2"
max = 14172
