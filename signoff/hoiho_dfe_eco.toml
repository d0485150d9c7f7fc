include = ["signoff/hoiho_dfe.limits.toml", "signoff/hoiho_dfe.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe.clocks.toml"]

[files]
synth = "build/hoiho_dfe/synth/hoiho_dfe.v"
def = "build/hoiho_dfe/eco/hoiho_dfe.def"
gds = "build/hoiho_dfe/eco/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/dfe_tile/eco/views/dfe_tile.lef"
gds = "build/dfe_tile/eco/dfe_tile.gds"
lib = { slow = "build/dfe_tile/eco/views/dfe_tile_slow.lib", typical = "build/dfe_tile/eco/views/dfe_tile_typical.lib", fast = "build/dfe_tile/eco/views/dfe_tile_fast.lib" }
report = "build/signoff/dfe_tile_eco/report.json"

# The leakage ECO only swaps cells for others of the same footprint and a
# higher threshold voltage, and places the fill again.
[frozen]
start = "build/hoiho_dfe/final/hoiho_dfe.def"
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

[[goal]]
figure = "leakage_power_mw"
max = 0.2625

[[rebuilt]]
committed = "views/hoiho_dfe/hoiho_dfe.lef"
built = "build/hoiho_dfe/eco/views/hoiho_dfe.lef"

[[rebuilt]]
committed = "views/hoiho_dfe/hoiho_dfe_*.lib"
built = "build/hoiho_dfe/eco/views/hoiho_dfe_*.lib"
