# hoiho_dfe, 1.1 GHz grade: design description and modes, shared by the closed
# layout and its ECO

design = "designs/hoiho_dfe_1100.json"

[[mode]]
name = "func"
sdc = ["constraints/hoiho_dfe_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoiho_dfe_1100.shift.sdc"]
