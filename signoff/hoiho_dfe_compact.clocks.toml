# hoiho_dfe, compact derivative: the design description on the ID-patched
# copies of the register port and bench, and the 1.0 GHz grade's modes,
# shared by the closed layout and its ECO

design = "designs/hoiho_dfe_compact.json"

[[mode]]
name = "func"
sdc = ["constraints/hoiho_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoiho_dfe.shift.sdc"]
