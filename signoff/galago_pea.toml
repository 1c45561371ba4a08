include  = ["signoff/galago_pea.limits.toml", "signoff/galago_pea.common.toml", "signoff/galago_pea.sources.toml"]
design   = "design.json"

# Seven tiles of 52,000 cells stand in the top's GDS, so the decks and the
# extraction take longer than the tool's default allows.
patience = 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/galago_pea/synth.v"
def   = "build/galago_pea/final.def"
gds   = "build/galago_pea/final.gds"
