include = ["signoff/hoiho_dfe.limits.toml", "signoff/hoiho_dfe.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe_metal.clocks.toml"]

[files]
synth = "build/hoiho_dfe/metal_synth/hoiho_dfe.v"
def = "build/hoiho_dfe/metal/hoiho_dfe.def"
gds = "build/hoiho_dfe/metal/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/dfe_tile/eco/views/dfe_tile.lef"
gds = "build/dfe_tile/eco/dfe_tile.gds"
lib = { slow = "build/dfe_tile/eco/views/dfe_tile_slow.lib", typical = "build/dfe_tile/eco/views/dfe_tile_typical.lib", fast = "build/dfe_tile/eco/views/dfe_tile_fast.lib" }
report = "build/signoff/dfe_tile_eco/report.json"

# The metal ECO rewires spare cells of the register port and routes the
# changed nets alone, on M1 to M5. Every other net, base layers, places, the
# clock tree and the layers above stay as the leakage ECO left them.
[frozen]
start = "build/hoiho_dfe/eco/hoiho_dfe.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "M8", "V7", "V8", "M9", "V9"]
reason = "a metal-only change: spare cells and their ties are rewired, and only the changed nets are routed, on M1 to M5 and V1 to V4"

# The start's SLVT cells need their views at every corner, as in the
# leakage ECO's configuration.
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

# Goals of the metal revision (specification, Metal revision)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "leakage_power_mw"
max = 0.2625

[[rebuilt]]
committed = "views/hoiho_dfe_metal/hoiho_dfe.lef"
built = "build/hoiho_dfe/metal/views/hoiho_dfe.lef"

[[rebuilt]]
committed = "views/hoiho_dfe_metal/hoiho_dfe_*.lib"
built = "build/hoiho_dfe/metal/views/hoiho_dfe_*.lib"
