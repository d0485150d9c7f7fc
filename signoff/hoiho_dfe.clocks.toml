# hoiho_dfe at 1.0 GHz: design description and modes, shared by the closed
# layout and its ECO

design = "designs/hoiho_dfe.json"

[[mode]]
name = "func"
sdc = ["constraints/hoiho_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoiho_dfe.shift.sdc"]
