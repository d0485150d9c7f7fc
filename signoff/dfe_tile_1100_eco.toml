include = ["signoff/dfe_tile_1100.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile_1100.clocks.toml"]

[files]
synth = "build/1100/dfe_tile/synth/dfe_tile.v"
def = "build/1100/dfe_tile/eco/dfe_tile.def"
gds = "build/1100/dfe_tile/eco/dfe_tile.gds"

# The leakage ECO only swaps cells for others of the same footprint and a
# higher threshold voltage, and places the fill again.
[frozen]
start = "build/1100/dfe_tile/final/dfe_tile.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a Vt swap keeps the logic, every place and every wire"

[[goal]]
figure = "leakage_power_mw"
max = 0.1365

[[rebuilt]]
committed = "views/dfe_tile_1100/dfe_tile.lef"
built = "build/1100/dfe_tile/eco/views/dfe_tile.lef"

[[rebuilt]]
committed = "views/dfe_tile_1100/dfe_tile_*.lib"
built = "build/1100/dfe_tile/eco/views/dfe_tile_*.lib"
