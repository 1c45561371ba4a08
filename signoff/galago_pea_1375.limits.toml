# Galago-PEA top, 1.375 GHz speed grade: targets from the specification
# The grade differs from the 1.2 GHz top in the compute clock's functional
# period, twice the 687.5 MHz command clock of LPDDR5-5500, and in the
# crossing bound, which stays under that period.
kind = "block"
kit = "asap7"
cells = 40000                        # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                    # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7                   # crossings between clk and hclk, and the resets

# Compute clock, functional, 1.375 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.727
uncertainty_ns = [0.008, 0.020]

# Fabric clock, functional
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

# Both clocks, scan shift
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Activation lanes and weight port
[[timing.port]]
name = ["act_*", "wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Drain to the abutting buffer partition
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# AHB-Lite slave, its synchronous reset, and interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
load_ff = 10.0

# Scan ports in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload throughput at the grade's clock, printed by the
# testbench's workload run
[[goal]]
figure = "bench_mac_utilization_pct"
min = 75.0

# Outline of the 1.2 GHz block, 453.6 x 345.6 um, so that either grade stands
# in the same slot
[[goal]]
figure = "die_area_um2"
max = 156765

[[goal]]
figure = "die_width_um"
min = 453.59
max = 453.61

[[goal]]
figure = "die_height_um"
min = 345.59
max = 345.61

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
