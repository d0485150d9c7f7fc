# Hoiho-DFE tile, 1.1 GHz grade: limits from the specification

kind = "block"
kit = "asap7"
cells = 54000                   # twice the estimate of 27,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909               # 1.1 GHz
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
macro_mw.fakeram7_64x256 = 3.3  # 3 mW at 1.0 GHz, scaled with the clock

# the outline of release 1.0 (88.56 x 88.56 um), so that the grade takes its place
[[goal]]
figure = "die_area_um2"
max = 7843
