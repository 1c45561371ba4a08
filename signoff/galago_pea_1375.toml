include  = ["signoff/galago_pea_1375.limits.toml", "signoff/galago_pea_1375.common.toml", "signoff/galago_pea.sources.toml"]
design   = "designs/galago_pea_1375.json"

# Seven tiles of 52,000 cells stand in the top's GDS, so the decks and the
# extraction take longer than the tool's default allows.
patience = 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/1375/synth/galago_pea/synth.v"
def   = "build/1375/galago_pea/final.def"
gds   = "build/1375/galago_pea/final.gds"
