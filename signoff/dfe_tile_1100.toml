include = ["signoff/dfe_tile_1100.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile_1100.clocks.toml"]

[files]
synth = "build/1100/dfe_tile/synth/dfe_tile.v"
def = "build/1100/dfe_tile/final/dfe_tile.def"
gds = "build/1100/dfe_tile/final/dfe_tile.gds"
