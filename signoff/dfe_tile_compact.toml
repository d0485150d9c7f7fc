# dfe_tile, compact derivative of the 1.0 GHz grade: the closed layout. The
# design description, modes and port budgets are the 1.0 GHz grade's.
include = ["signoff/dfe_tile_compact.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile.clocks.toml"]

[files]
synth = "build/compact/dfe_tile/synth/dfe_tile.v"
def = "build/compact/dfe_tile/final/dfe_tile.def"
gds = "build/compact/dfe_tile/final/dfe_tile.gds"

# The outline derived in the specification (Compact derivative):
# 80.784 x 81.000 um
[[goal]]
figure = "die_area_um2"
max = 6544
