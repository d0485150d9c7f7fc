# dfe_tile, compact derivative of the 1.0 GHz grade: the leakage ECO
include = ["signoff/dfe_tile_compact.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile.clocks.toml"]

[files]
synth = "build/compact/dfe_tile/synth/dfe_tile.v"
def = "build/compact/dfe_tile/eco/dfe_tile.def"
gds = "build/compact/dfe_tile/eco/dfe_tile.gds"

# The leakage ECO only swaps cells for others of the same footprint and a
# higher threshold voltage, and places the fill again.
[frozen]
start = "build/compact/dfe_tile/final/dfe_tile.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a Vt swap keeps the logic, every place and every wire"

# Leakage goal of the derivative after the ECO (specification, Leakage
# recovery)
[[goal]]
figure = "leakage_power_mw"
max = 0.1345

[[rebuilt]]
committed = "views/dfe_tile_compact/dfe_tile.lef"
built = "build/compact/dfe_tile/eco/views/dfe_tile.lef"

[[rebuilt]]
committed = "views/dfe_tile_compact/dfe_tile_*.lib"
built = "build/compact/dfe_tile/eco/views/dfe_tile_*.lib"

# The outline derived in the specification (Compact derivative):
# 80.784 x 81.000 um
[[goal]]
figure = "die_area_um2"
max = 6544
