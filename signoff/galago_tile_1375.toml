include = "signoff/galago_tile_1375.limits.toml"
design  = "designs/galago_tile_1375.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/1375/synth/galago_tile/synth.v"
def   = "build/1375/galago_tile/final.def"
gds   = "build/1375/galago_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/galago_tile_1375_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/galago_tile_1375_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port is registered on both sides, so 400 ps (55% of the period)
# is left outside the tile for the top's wire, as in the 1.2 GHz grade.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by clock gate and location after global placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Reserved operand bits
# ----------------------------------------------------------------------------
# The activation and weight beat formats leave these bits reserved and zero,
# so the tile reads none of them.
[[allow]]
what   = "unread_input"
names  = ["act_data[53]", "act_data[54]", "act_data[55]", "act_data[56]", "act_data[57]", "act_data[58]", "act_data[59]", "act_data[60]", "act_data[61]", "act_data[62]", "act_data[63]",
          "wgt_data[52]", "wgt_data[53]", "wgt_data[54]", "wgt_data[55]", "wgt_data[56]", "wgt_data[57]", "wgt_data[58]", "wgt_data[59]", "wgt_data[60]", "wgt_data[61]", "wgt_data[62]", "wgt_data[63]"]
reason = "reserved bits of the activation beat (63:53) and the weight beat (63:52)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The sustained layer of test=workload at 1.375 GHz, first handshake to last
# drain beat as the bench prints it. The queue stress that follows it in the
# same run is left out of the power figure.
[power]
from_ns = 84.3
to_ns   = 5641.5
