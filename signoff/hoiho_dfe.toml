include = ["signoff/hoiho_dfe.limits.toml", "signoff/hoiho_dfe.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe.clocks.toml"]

[vars]
layout = "build"                # another build folder for a trial layout, by -D layout=...

[files]
synth = "$layout/hoiho_dfe/synth/hoiho_dfe.v"
def = "$layout/hoiho_dfe/final/hoiho_dfe.def"
gds = "$layout/hoiho_dfe/final/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/dfe_tile/views/dfe_tile.lef"
gds = "build/dfe_tile/final/dfe_tile.gds"
lib = { slow = "build/dfe_tile/views/dfe_tile_slow.lib", typical = "build/dfe_tile/views/dfe_tile_typical.lib", fast = "build/dfe_tile/views/dfe_tile_fast.lib" }
report = "build/signoff/dfe_tile/report.json"
