include  = ["signoff/galago_pea.limits.toml", "signoff/galago_pea.common.toml"]
design   = "build/eco/src/design.json"

# Seven tiles of 52,000 cells stand in the top's GDS, so the decks and the
# extraction take longer than the tool's default allows.
patience = 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The patched top, synthesized from the patched copy of the sources, and the
# routed 2.0 top with ECO 2 in its metal layers
[files]
synth = "build/eco/synth/galago_pea/synth.v"
def   = "build/eco/galago_pea/final.def"
gds   = "build/eco/galago_pea/final.gds"

# ----------------------------------------------------------------------------
# Frozen 2.0 layout
# ----------------------------------------------------------------------------
# The listed layers hold every wire, via and fill shape of 2.0. The changed
# nets route on M2 to M4, their frozen wires took M1 to M4 and the pin vias
# land on M1, so M1 to M4 and their cuts are the ECO's and stay off the list.
[frozen]
start  = "build/galago_pea/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 drives irq from a spare flop and a spare NAND2 of cluster c00, joined to the 2.0 nets by wires and vias on M1 to M4 alone"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"
