# hoiho_dfe, compact derivative of the 1.0 GHz grade: the leakage ECO
include = ["signoff/hoiho_dfe_compact.limits.toml", "signoff/hoiho_dfe_compact.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe_compact.clocks.toml"]

[files]
synth = "build/compact/hoiho_dfe/synth/hoiho_dfe.v"
def = "build/compact/hoiho_dfe/eco/hoiho_dfe.def"
gds = "build/compact/hoiho_dfe/eco/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/compact/dfe_tile/eco/views/dfe_tile.lef"
gds = "build/compact/dfe_tile/eco/dfe_tile.gds"
lib = { slow = "build/compact/dfe_tile/eco/views/dfe_tile_slow.lib", typical = "build/compact/dfe_tile/eco/views/dfe_tile_typical.lib", fast = "build/compact/dfe_tile/eco/views/dfe_tile_fast.lib" }
report = "build/compact/signoff/dfe_tile_eco/report.json"

# The leakage ECO only swaps cells for others of the same footprint and a
# higher threshold voltage, and places the fill again.
[frozen]
start = "build/compact/hoiho_dfe/final/hoiho_dfe.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a Vt swap keeps the logic, every place and every wire"

# The ECO leaves no SLVT cell in the top, so the kit's corners in the
# flavours used would leave the start's SLVT cells without a Liberty view.
[[corner]]
name = "SS"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*"]

[[corner]]
name = "TT"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*"]

[[corner]]
name = "FF"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*"]

# Leakage goal of the derivative after the ECO (specification, Leakage
# recovery)
[[goal]]
figure = "leakage_power_mw"
max = 0.2625

[[rebuilt]]
committed = "views/hoiho_dfe_compact/hoiho_dfe.lef"
built = "build/compact/hoiho_dfe/eco/views/hoiho_dfe.lef"

[[rebuilt]]
committed = "views/hoiho_dfe_compact/hoiho_dfe_*.lib"
built = "build/compact/hoiho_dfe/eco/views/hoiho_dfe_*.lib"

# The outline derived in the specification (Compact derivative):
# 381.888 x 189.540 um
[[goal]]
figure = "die_area_um2"
max = 72384
