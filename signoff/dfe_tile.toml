include = ["signoff/dfe_tile.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile.clocks.toml"]

[files]
synth = "build/dfe_tile/synth/dfe_tile.v"
def = "build/dfe_tile/final/dfe_tile.def"
gds = "build/dfe_tile/final/dfe_tile.gds"
