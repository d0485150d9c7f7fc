# dfe_tile at 1.0 GHz: design description, modes and port budgets, shared
# by the closed layout and its ECO

design = "designs/dfe_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile.shift.sdc"]

# Tile budgets, derived from the top's timing in the Hoiho-DFE specification
# (section Timing budgets): the top's flop and up to 400 um of spine take
# 600 ps of each 1 ns cycle outside the tile.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
