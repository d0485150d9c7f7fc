# Hoiho-DFE tile, compact derivative: limits from the specification

kind = "block"
kit = "asap7"
cells = 54000                   # twice the estimate of 27,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0               # the tile's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

# release 1.2's tile cells at 70% starting utilization (58% before), about 81 x 81 um
[[goal]]
figure = "die_area_um2"
max = 6650
