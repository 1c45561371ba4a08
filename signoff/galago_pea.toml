include = "signoff/galago_pea.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/galago_pea/synth.v"
def   = "build/galago_pea/final.def"
gds   = "build/galago_pea/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/galago_pea_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/galago_pea_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "galago_tile"
lef  = "build/galago_tile/abstract/galago_tile.lef"
gds  = "build/galago_tile/final.gds"
lib  = { slow = "build/galago_tile/abstract/galago_tile_ss.lib", typical = "build/galago_tile/abstract/galago_tile_tt.lib", fast = "build/galago_tile/abstract/galago_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops and stitched by location in the layout, and the RTL ties the top's own scan_out bits low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous compute reset, taken only by the two-stage reset synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "held inactive by the tester during shift, and the synchronizer's stages are shifted like any other flop of the clk chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.start_req", "u_config_cdc.reset_ack", "u_config_cdc.done_ack"]
reason = "four-phase start request, reset event acknowledge and done acknowledge from hclk to clk, each through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.start_ack", "u_config_cdc.reset_flag", "u_config_cdc.done_req", "u_sequencer.running"]
reason = "start acknowledge, compute reset event flag, done request and the running level from clk to hclk, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.xfer_*"]
reason = "layer settings held in the transfer registers while the start request is high, and copied on the compute side only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.ignored", "u_sequencer.latency_result", "u_sequencer.cycles_result"]
reason = "ignored flag and result counters held on the compute side while their acknowledge or done request is high, and taken on the fabric side only on the synchronized level"
