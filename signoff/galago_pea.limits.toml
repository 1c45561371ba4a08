# Galago-PEA top: targets from the specification
kind = "block"
kit = "asap7"
cells = 40000                        # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                    # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8                   # crossings between clk and hclk, and the resets

# Compute clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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

# Sustained workload throughput, printed by the testbench's workload run
[[goal]]
figure = "bench_mac_utilization_pct"
min = 75.0

# Outline fixed at RTL freeze: 453.6 x 345.6 um, about 1.3:1
[[goal]]
figure = "die_area_um2"
max = 156765

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
