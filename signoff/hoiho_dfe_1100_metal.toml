include = ["signoff/hoiho_dfe_1100.limits.toml", "signoff/hoiho_dfe_1100.bumps.toml", "signoff/hoiho_dfe.common.toml", "signoff/hoiho_dfe_1100_metal.clocks.toml"]

[files]
synth = "build/1100/hoiho_dfe/metal_synth/hoiho_dfe.v"
def = "build/1100/hoiho_dfe/metal/hoiho_dfe.def"
gds = "build/1100/hoiho_dfe/metal/hoiho_dfe.gds"

[[macro]]
name = "dfe_tile"
lef = "build/1100/dfe_tile/eco/views/dfe_tile.lef"
gds = "build/1100/dfe_tile/eco/dfe_tile.gds"
lib = { slow = "build/1100/dfe_tile/eco/views/dfe_tile_slow.lib", typical = "build/1100/dfe_tile/eco/views/dfe_tile_typical.lib", fast = "build/1100/dfe_tile/eco/views/dfe_tile_fast.lib" }
report = "build/1100/signoff/dfe_tile_eco/report.json"

# The metal ECO rewires spare cells of the register port and routes the
# changed nets alone, on M1 to M6, with one held net giving way to them.
# Base layers, places, the clock tree and the layers above stay as the
# leakage ECO left them.
[frozen]
start = "build/1100/hoiho_dfe/eco/hoiho_dfe.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V6", "M7", "M8", "V7", "V8", "M9", "V9"]
reason = "a metal-only change: spare cells and their ties are rewired, and only the changed nets are routed, on M1 to M6 and V1 to V5"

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
max = 0.2630

[[rebuilt]]
committed = "views/hoiho_dfe_1100_metal/hoiho_dfe.lef"
built = "build/1100/hoiho_dfe/metal/views/hoiho_dfe.lef"

[[rebuilt]]
committed = "views/hoiho_dfe_1100_metal/hoiho_dfe_*.lib"
built = "build/1100/hoiho_dfe/metal/views/hoiho_dfe_*.lib"
