# Galago-PEA top: settings shared by the top's configurations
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
# Timing
# ----------------------------------------------------------------------------
[timing]
depth_derates = "The tile instances are not derated, because the tile's views already carry the tile's own 5% early and late derates on their clock-to-output and check arcs (scripts/view_derate.py)."

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------
# Views of the routed tile, and its signed-off run on the same GDS
[[macro]]
name   = "galago_tile"
lef    = "build/galago_tile/views/galago_tile.lef"
gds    = "build/galago_tile/final.gds"
lib    = { slow = "build/galago_tile/views/galago_tile_ss.lib", typical = "build/galago_tile/views/galago_tile_tt.lib", fast = "build/galago_tile/views/galago_tile_ff.lib" }
report = "build/tile_signoff/report.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The sustained layer of test=workload at 1.2 GHz, first handshake to last
# drain beat as the bench prints it. The queue stress that follows it in the
# same run is left out of the power figure. The feed points stand in
# signoff/galago_pea.sources.toml.
[power]
from_ns = 87.5
to_ns   = 6454.9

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
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the compute reset in the shift mode, which leaves scan_en free. With scan_en low the two scan flops of u_reset_sync take rst_n as in the functional mode, and with it high they shift their chain."

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.start_req", "u_config_cdc.reset_ack", "u_config_cdc.done_ack"]
reason = "four-phase start request, reset event acknowledge and done acknowledge from hclk to clk, each through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.start_ack", "u_config_cdc.reset_flag", "u_config_cdc.done_req", "u_config_cdc.busy_level"]
reason = "start acknowledge, compute reset event flag, done request and the busy level from clk to hclk, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.xfer_*"]
reason = "layer settings held in the transfer registers while the start request is high, and copied on the compute side only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.ignored", "u_sequencer.latency_result", "u_sequencer.cycles_result"]
reason = "ignored flag and result counters held on the compute side while their acknowledge or done request is high, and taken on the fabric side only on the synchronized level"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.stalls_result"]
reason = "drain stall count held on the compute side while the done request is high, and taken on the fabric side only on the synchronized level, as the cycle count"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
# The slave tells IDLE from BUSY and NONSEQ from SEQ by htrans[1] alone, and
# no register is wider than 25 bits (PHASE in CHUNK, bits 24:16).
[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[0] does not change the slave's response, and hwdata bits 31:25 fall outside every register"
