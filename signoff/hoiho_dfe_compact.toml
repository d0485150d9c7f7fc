# hoiho_dfe, compact derivative of the 1.0 GHz grade: the closed layout, on
# the ID-patched copies of the register port and bench
include = ["signoff/hoiho_dfe_compact.limits.toml", "signoff/hoiho_dfe_compact.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe_compact.clocks.toml"]

[vars]
layout = "build/compact"                # another build folder for a trial layout, by -D layout=...

[files]
synth = "$layout/hoiho_dfe/synth/hoiho_dfe.v"
def = "$layout/hoiho_dfe/final/hoiho_dfe.def"
gds = "$layout/hoiho_dfe/final/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/compact/dfe_tile/views/dfe_tile.lef"
gds = "build/compact/dfe_tile/final/dfe_tile.gds"
lib = { slow = "build/compact/dfe_tile/views/dfe_tile_slow.lib", typical = "build/compact/dfe_tile/views/dfe_tile_typical.lib", fast = "build/compact/dfe_tile/views/dfe_tile_fast.lib" }
report = "build/compact/signoff/dfe_tile/report.json"

# The outline derived in the specification (Compact derivative):
# 381.888 x 189.540 um
[[goal]]
figure = "die_area_um2"
max = 72384
