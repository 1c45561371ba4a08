include  = ["signoff/galago_pea.limits.toml", "signoff/galago_pea.common.toml"]
design   = "build/eco/src/design.json"

# Seven tiles of 52,000 cells stand in the top's GDS, so the decks and the
# extraction take longer than the tool's default allows.
patience = 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The patched top, synthesized from the patched copy of the sources, and
# the 1.2 layout with ECO 1 applied
[files]
synth = "build/eco/synth/galago_pea/synth.v"
def   = "build/eco/galago_pea/final.def"
gds   = "build/eco/galago_pea/final.gds"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.stalls_result"]
reason = "drain stall count held on the compute side while the done request is high, and taken on the fabric side only on the synchronized level, as the cycle count"

# ----------------------------------------------------------------------------
# Frozen 1.2 layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/galago_pea/final.def"
keep   = ["placement", "pins", "outline", "ports", "clock_tree"]
reason = "ECO 1 adds the drain stall counter's registers as clock sinks and scan flops, and sweeps the gates of the 1.2 read data and address decode cones, which the new cones replace"
except = [
  "u_sequencer.stall_seen*", "u_sequencer.stalls_*", "u_config_cdc.stalls_held*",
  # swept cells: 102, written by eco/frozen_except.py
  "_17859_",
  "_17860_",
  "_17866_",
  "_17873_",
  "_17874_",
  "_17875_",
  "_17876_",
  "_17877_",
  "_17885_",
  "_17886_",
  "_17887_",
  "_17889_",
  "_17890_",
  "_17891_",
  "_17892_",
  "_17893_",
  "_17894_",
  "_17896_",
  "_17897_",
  "_17898_",
  "_17899_",
  "_17900_",
  "_17901_",
  "_17902_",
  "_17903_",
  "_17904_",
  "_17905_",
  "_17906_",
  "_17907_",
  "_17908_",
  "_17909_",
  "_17910_",
  "_17911_",
  "_17912_",
  "_17913_",
  "_17914_",
  "_17915_",
  "_17916_",
  "_17917_",
  "_17918_",
  "_17919_",
  "_17920_",
  "_17921_",
  "_17922_",
  "_17923_",
  "_17924_",
  "_17925_",
  "_17927_",
  "_17928_",
  "_17929_",
  "_17930_",
  "_17931_",
  "_17932_",
  "_17936_",
  "_17937_",
  "_17938_",
  "_17939_",
  "_17942_",
  "_17943_",
  "_17946_",
  "_17949_",
  "_17950_",
  "_17953_",
  "_17956_",
  "_17957_",
  "_17960_",
  "_17963_",
  "_17966_",
  "_17969_",
  "_17972_",
  "_17975_",
  "_17978_",
  "_17981_",
  "_17983_",
  "_17985_",
  "_17987_",
  "_17989_",
  "_17991_",
  "_17993_",
  "_17995_",
  "_26056_",
  "_26057_",
  "_26058_",
  "_26059_",
  "_26060_",
  "_26061_",
  "_26062_",
  "_26063_",
  "_26064_",
  "_26730_",
  "hold16786",
  "hold16928",
  "rebuffer4699",
  "rebuffer5295",
  "rebuffer5296",
  "rebuffer5297",
  "rebuffer5392",
  "rebuffer5393",
  "rebuffer5402",
  "rebuffer5403",
  "rebuffer5404",
  "rebuffer5405",
]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# No 1.2 cell moves, only swept gates are removed, and the layout adds at
# most twice the patch's own cells: 459 gates and 98 registers that the
# cone copy takes from the patched netlist (build/eco/galago_pea/cones.log).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 102

[[goal]]
figure = "cells_added"
max    = 1114
