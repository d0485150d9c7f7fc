# dfe_tile sign-off settings shared by the closed layout and its ECO

design = "designs/dfe_tile.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after the floorplan"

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

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the top's memory, met only by the bench around the tile
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
