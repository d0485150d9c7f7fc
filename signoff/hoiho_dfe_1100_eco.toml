include = ["signoff/hoiho_dfe_1100.limits.toml", "signoff/hoiho_dfe_1100.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe_1100.clocks.toml"]

[files]
synth = "build/1100/hoiho_dfe/synth/hoiho_dfe.v"
def = "build/1100/hoiho_dfe/eco/hoiho_dfe.def"
gds = "build/1100/hoiho_dfe/eco/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/1100/dfe_tile/eco/views/dfe_tile.lef"
gds = "build/1100/dfe_tile/eco/dfe_tile.gds"
lib = { slow = "build/1100/dfe_tile/eco/views/dfe_tile_slow.lib", typical = "build/1100/dfe_tile/eco/views/dfe_tile_typical.lib", fast = "build/1100/dfe_tile/eco/views/dfe_tile_fast.lib" }
report = "build/1100/signoff/dfe_tile_eco/report.json"

# The leakage ECO only swaps cells for others of the same footprint and a
# higher threshold voltage, and places the fill again.
[frozen]
start = "build/1100/hoiho_dfe/final/hoiho_dfe.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a Vt swap keeps the logic, every place and every wire"

# The kit's corners take only the flavours that the ECO's top uses, and the
# closed top that [frozen] compares with has SLVT cells of its own, so each
# corner adds the SLVT views.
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

[[goal]]
figure = "leakage_power_mw"
max = 0.2630

[[rebuilt]]
committed = "views/hoiho_dfe_1100/hoiho_dfe.lef"
built = "build/1100/hoiho_dfe/eco/views/hoiho_dfe.lef"

[[rebuilt]]
committed = "views/hoiho_dfe_1100/hoiho_dfe_*.lib"
built = "build/1100/hoiho_dfe/eco/views/hoiho_dfe_*.lib"
