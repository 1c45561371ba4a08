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
