include = ["signoff/hoiho_dfe_1100.limits.toml", "signoff/hoiho_dfe_1100.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe_1100.clocks.toml"]

[vars]
layout = "build/1100"                # another build folder for a trial layout, by -D layout=...

[files]
synth = "$layout/hoiho_dfe/synth/hoiho_dfe.v"
def = "$layout/hoiho_dfe/final/hoiho_dfe.def"
gds = "$layout/hoiho_dfe/final/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/1100/dfe_tile/views/dfe_tile.lef"
gds = "build/1100/dfe_tile/final/dfe_tile.gds"
lib = { slow = "build/1100/dfe_tile/views/dfe_tile_slow.lib", typical = "build/1100/dfe_tile/views/dfe_tile_typical.lib", fast = "build/1100/dfe_tile/views/dfe_tile_fast.lib" }
report = "build/1100/signoff/dfe_tile/report.json"
